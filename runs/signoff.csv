name,figure,value
mdfe,bench_frame_cycles,74789
mdfe,cell_area_um2,2.1473e+06
mdfe,core_area_um2,4.94614e+06
mdfe,die_area_um2,5.15405e+06
mdfe,excepted_endpoints,4104
mdfe,exceptions,19
mdfe,hold_slack_ns,0.06918
mdfe,max_delays_ns,67.8125
mdfe,period_ns,7.8125
mdfe,power_mw,107.986
mdfe,setup_slack_ns,0.575894
mdfe,synth_cells,88491
mdfe,timed_endpoints,80409
mdfe,wire_length_um,7.24134e+06
mdfe-144,bench_frame_cycles,74801
mdfe-144,cell_area_um2,2.21833e+06
mdfe-144,core_area_um2,4.94614e+06
mdfe-144,die_area_um2,5.15405e+06
mdfe-144,excepted_endpoints,4170
mdfe-144,exceptions,19
mdfe-144,hold_slack_ns,0.065703
mdfe-144,max_delays_ns,66.944
mdfe-144,period_ns,6.944
mdfe-144,power_mw,121.401
mdfe-144,setup_slack_ns,0.131813
mdfe-144,synth_cells,88819
mdfe-144,timed_endpoints,80916
mdfe-144,wire_length_um,7.7189e+06
mdfe-eco1,bench_frame_cycles,74789
mdfe-eco1,cell_area_um2,2.16583e+06
mdfe-eco1,core_area_um2,4.94614e+06
mdfe-eco1,die_area_um2,5.15405e+06
mdfe-eco1,excepted_endpoints,4128
mdfe-eco1,exceptions,19
mdfe-eco1,hold_slack_ns,0.069174
mdfe-eco1,max_delays_ns,67.8125
mdfe-eco1,period_ns,7.8125
mdfe-eco1,power_mw,108.003
mdfe-eco1,setup_slack_ns,0.575936
mdfe-eco1,synth_cells,88494
mdfe-eco1,timed_endpoints,80420
mdfe-eco1,wire_length_um,7.26125e+06
mdfe-eco2,bench_frame_cycles,74801
mdfe-eco2,cell_area_um2,2.16583e+06
mdfe-eco2,core_area_um2,4.94614e+06
mdfe-eco2,die_area_um2,5.15405e+06
mdfe-eco2,excepted_endpoints,4168
mdfe-eco2,exceptions,19
mdfe-eco2,hold_slack_ns,0.069173
mdfe-eco2,max_delays_ns,67.8125
mdfe-eco2,period_ns,7.8125
mdfe-eco2,power_mw,107.828
mdfe-eco2,setup_slack_ns,0.575936
mdfe-eco2,synth_cells,88503
mdfe-eco2,timed_endpoints,80425
mdfe-eco2,wire_length_um,7.26204e+06
