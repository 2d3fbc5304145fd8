name,figure,value
regen,bench_egress_msps,100
regen,bench_restart_egress_msps,100
regen,bench_resume_egress_msps,100
regen,cell_area_um2,937094
regen,core_area_um2,3.12257e+06
regen,die_area_um2,3.2006e+06
regen,excepted_endpoints,1398
regen,exceptions,38
regen,hold_slack_ns,0.080493
regen,max_delays_ns,8
regen,period_ns,8.333
regen,power_mw,73.574
regen,setup_slack_ns,0.1473
regen,synth_cells,53783
regen,timed_endpoints,46164
regen,wire_length_um,2.92029e+06
regen-mute,bench_egress_msps,100
regen-mute,cell_area_um2,921077
regen-mute,core_area_um2,3.12257e+06
regen-mute,die_area_um2,3.2006e+06
regen-mute,excepted_endpoints,1380
regen-mute,exceptions,36
regen-mute,hold_slack_ns,0.015095
regen-mute,max_delays_ns,8
regen-mute,period_ns,8.333
regen-mute,power_mw,75.6559
regen-mute,setup_slack_ns,0.143219
regen-mute,synth_cells,53353
regen-mute,timed_endpoints,45899
regen-mute,wire_length_um,2.87693e+06
regen-restart,bench_egress_msps,100
regen-restart,bench_restart_egress_msps,100
regen-restart,bench_resume_egress_msps,100
regen-restart,cell_area_um2,942013
regen-restart,core_area_um2,3.12257e+06
regen-restart,die_area_um2,3.2006e+06
regen-restart,excepted_endpoints,1402
regen-restart,exceptions,38
regen-restart,hold_slack_ns,0.055124
regen-restart,max_delays_ns,8
regen-restart,period_ns,8.333
regen-restart,power_mw,74.0781
regen-restart,setup_slack_ns,0.003664
regen-restart,synth_cells,100744
regen-restart,timed_endpoints,46761
regen-restart,wire_length_um,2.88199e+06
