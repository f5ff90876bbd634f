Moorland-MDFE
=============

Moorland-MDFE is the micro-Doppler feature extractor of a 60 GHz in-cabin radar SoC, built as one
flat hard macro in IHP SG13G2. Release 2.0 runs its core clock at 144 MHz. The specification defines
what it computes, the interface document what is seen at its ports and registers, the floorplan how
it is laid out and clocked, and the integration notes what the chip must provide.

.. toctree::
   :maxdepth: 2

   specification
   interface
   floorplan
   integration
   design_review
