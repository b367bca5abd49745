name,figure,value
phb_buffer,bench_inbound_read_phase_pct,100
phb_buffer,bench_inbound_write_phase_pct,100
phb_buffer,bench_outbound_write_phase_pct,100
phb_buffer,cell_area_um2,590215
phb_buffer,core_area_um2,4.14883e+06
phb_buffer,die_area_um2,4.21599e+06
phb_buffer,excepted_endpoints,2022
phb_buffer,exceptions,22
phb_buffer,hold_slack_ns,0.038124
phb_buffer,max_delays_ns,12.5
phb_buffer,period_ns,12.5
phb_buffer,power_mw,79.517
phb_buffer,setup_slack_ns,0.053096
phb_buffer,synth_cells,54988
phb_buffer,timed_endpoints,40964
phb_buffer,wire_length_um,3.93987e+06
