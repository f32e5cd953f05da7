name,figure,value
wasp_sse,bench_cycles_per_frame,1783
wasp_sse,cell_area_um2,9312.16
wasp_sse,core_area_um2,48842.6
wasp_sse,die_area_um2,49815.5
wasp_sse,die_aspect,1.39457
wasp_sse,excepted_endpoints,19034
wasp_sse,exceptions,23
wasp_sse,hold_slack_ns,0.005497
wasp_sse,max_delays_ns,11
wasp_sse,period_ns,1
wasp_sse,power_mw,78.5681
wasp_sse,setup_slack_ns,0.109046
wasp_sse,synth_cells,45545
wasp_sse,timed_endpoints,49437
wasp_sse,wire_length_um,590562
wasp_sse16,bench_cycles_per_frame,1495
wasp_sse16,cell_area_um2,7904.27
wasp_sse16,core_area_um2,36992.1
wasp_sse16,die_area_um2,41485.8
wasp_sse16,die_aspect,1.41577
wasp_sse16,excepted_endpoints,16326
wasp_sse16,exceptions,23
wasp_sse16,hold_slack_ns,0.005778
wasp_sse16,max_delays_ns,11
wasp_sse16,period_ns,1
wasp_sse16,power_mw,63.7651
wasp_sse16,setup_slack_ns,0.031294
wasp_sse16,synth_cells,38664
wasp_sse16,timed_endpoints,42531
wasp_sse16,wire_length_um,519663
wasp_sse_corrected_irq,bench_cycles_per_frame,1784
wasp_sse_corrected_irq,cell_area_um2,9575.58
wasp_sse_corrected_irq,cells_resized_count,0
wasp_sse_corrected_irq,core_area_um2,48842.6
wasp_sse_corrected_irq,die_area_um2,49815.5
wasp_sse_corrected_irq,die_aspect,1.39457
wasp_sse_corrected_irq,excepted_endpoints,18974
wasp_sse_corrected_irq,exceptions,24
wasp_sse_corrected_irq,hold_slack_ns,0.003395
wasp_sse_corrected_irq,max_delays_ns,11
wasp_sse_corrected_irq,nets_rerouted_count,36
wasp_sse_corrected_irq,period_ns,1
wasp_sse_corrected_irq,power_mw,80.7075
wasp_sse_corrected_irq,setup_slack_ns,0.016151
wasp_sse_corrected_irq,synth_cells,44612
wasp_sse_corrected_irq,timed_endpoints,39991
wasp_sse_corrected_irq,wire_length_um,647306
wasp_sse_fast,bench_cycles_per_frame,1783
wasp_sse_fast,cell_area_um2,9312.16
wasp_sse_fast,core_area_um2,48842.6
wasp_sse_fast,die_area_um2,49815.5
wasp_sse_fast,die_aspect,1.39457
wasp_sse_fast,excepted_endpoints,19034
wasp_sse_fast,exceptions,23
wasp_sse_fast,hold_slack_ns,0.005497
wasp_sse_fast,max_delays_ns,11.909
wasp_sse_fast,period_ns,0.909
wasp_sse_fast,power_mw,82.2815
wasp_sse_fast,setup_slack_ns,0.018046
wasp_sse_fast,synth_cells,45545
wasp_sse_fast,timed_endpoints,49437
wasp_sse_fast,wire_length_um,590562
wasp_sse_status_clear,bench_cycles_per_frame,1784
wasp_sse_status_clear,cell_area_um2,9877.56
wasp_sse_status_clear,core_area_um2,48842.6
wasp_sse_status_clear,die_area_um2,49815.5
wasp_sse_status_clear,die_aspect,1.39457
wasp_sse_status_clear,excepted_endpoints,18976
wasp_sse_status_clear,exceptions,24
wasp_sse_status_clear,hold_slack_ns,0.00494
wasp_sse_status_clear,max_delays_ns,11
wasp_sse_status_clear,period_ns,1
wasp_sse_status_clear,power_mw,80.041
wasp_sse_status_clear,setup_slack_ns,0.023504
wasp_sse_status_clear,synth_cells,44694
wasp_sse_status_clear,timed_endpoints,39992
wasp_sse_status_clear,wire_length_um,593130
