name,figure,value
tulear_sfu,bench_cycles_per_instruction,8
tulear_sfu,bench_cycles_per_instruction_fma75,8
tulear_sfu,cell_area_um2,15765.9
tulear_sfu,core_area_um2,46520.6
tulear_sfu,die_area_um2,47470.6
tulear_sfu,excepted_endpoints,0
tulear_sfu,exceptions,3
tulear_sfu,hold_slack_ns,0.000919
tulear_sfu,period_ns,1.25
tulear_sfu,power_mw,104.141
tulear_sfu,setup_slack_ns,0.020503
tulear_sfu,synth_cells,106351
tulear_sfu,timed_endpoints,69008
tulear_sfu,wire_length_um,710738
tulear_sfu_b0,bench_cycles_per_instruction,7.519
tulear_sfu_b0,bench_cycles_per_instruction_fma75,7.804
tulear_sfu_b0,cell_area_um2,15753.6
tulear_sfu_b0,core_area_um2,46520.6
tulear_sfu_b0,die_area_um2,47470.6
tulear_sfu_b0,excepted_endpoints,0
tulear_sfu_b0,exceptions,3
tulear_sfu_b0,hold_slack_ns,0.002647
tulear_sfu_b0,period_ns,1.25
tulear_sfu_b0,power_mw,104.179
tulear_sfu_b0,setup_slack_ns,0.013626
tulear_sfu_b0,synth_cells,106481
tulear_sfu_b0,timed_endpoints,68840
tulear_sfu_b0,wire_length_um,735538
