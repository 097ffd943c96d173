name,figure,value
sra_aligner,bench_cycles_per_input,2
sra_aligner,bench_cycles_per_output,2
sra_aligner,cell_area_um2,13245.5
sra_aligner,core_area_um2,30409.4
sra_aligner,die_area_um2,31947.2
sra_aligner,excepted_endpoints,636
sra_aligner,exceptions,10
sra_aligner,hold_slack_ns,0.012062
sra_aligner,max_delays_ns,1
sra_aligner,period_ns,1
sra_aligner,power_mw,60.2914
sra_aligner,setup_slack_ns,0.03268
sra_aligner,synth_cells,79436
sra_aligner,timed_endpoints,60386
sra_aligner,wire_length_um,392776
