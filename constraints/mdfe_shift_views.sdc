# mdfe timing constraints for the timing views, scan shift

# Shift constraints without the input drivers
# As in the functional views, the chip would count its own driver twice if the model took one in. The shift
# file is read here without its set_driving_cell lines and otherwise as it stands.
set views_file [open constraints/mdfe_shift.sdc]
set views_text [regsub -all -line {^\s*set_driving_cell\s.*$} [read $views_file] {}]
close $views_file
eval $views_text
