name,figure,value
tonsberg_sch,bench_cycles,4432
tonsberg_sch,bench_group_collision_spread_uops_per_cycle,2.7
tonsberg_sch,bench_group_collision_uops_per_cycle,4
tonsberg_sch,bench_same_base_uops_per_cycle,4
tonsberg_sch,bench_slot_uops_per_ns,3.2
tonsberg_sch,bench_workload_window_end_ns,3095
tonsberg_sch,bench_workload_window_start_ns,595
tonsberg_sch,cell_area_um2,15134
tonsberg_sch,core_area_um2,32179.8
tonsberg_sch,die_area_um2,33006.3
tonsberg_sch,die_aspect,1.98159
tonsberg_sch,excepted_endpoints,528
tonsberg_sch,exceptions,10
tonsberg_sch,hold_slack_ns,0.003405
tonsberg_sch,max_delays_ns,1.25
tonsberg_sch,period_ns,1.25
tonsberg_sch,power_mw,89.5752
tonsberg_sch,setup_slack_ns,0.027114
tonsberg_sch,synth_cells,91256
tonsberg_sch,timed_endpoints,52464
tonsberg_sch,wire_length_um,1.07477e+06
