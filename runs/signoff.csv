name,figure,value
jerez_bis,bench_block_cycles,128
jerez_bis,cell_area_um2,7700.02
jerez_bis,core_area_um2,20661.1
jerez_bis,die_area_um2,21956.1
jerez_bis,excepted_endpoints,1042
jerez_bis,exceptions,17
jerez_bis,hold_slack_ns,0.007456
jerez_bis,max_delays_ns,1.309
jerez_bis,period_ns,0.909
jerez_bis,power_mw,62.1593
jerez_bis,setup_slack_ns,0.023665
jerez_bis,synth_cells,44714
jerez_bis,timed_endpoints,34943
jerez_bis,wire_length_um,288196
jerez_bis_1250,bench_block_cycles,128
jerez_bis_1250,cell_area_um2,7827.81
jerez_bis_1250,core_area_um2,20661.1
jerez_bis_1250,die_area_um2,21956.1
jerez_bis_1250,excepted_endpoints,1042
jerez_bis_1250,exceptions,17
jerez_bis_1250,hold_slack_ns,0.004089
jerez_bis_1250,max_delays_ns,1.2
jerez_bis_1250,period_ns,0.8
jerez_bis_1250,power_mw,69.5542
jerez_bis_1250,setup_slack_ns,0.013128
jerez_bis_1250,synth_cells,45201
jerez_bis_1250,timed_endpoints,35553
jerez_bis_1250,wire_length_um,296914
jerez_bis_eco1,bench_block_cycles,128
jerez_bis_eco1,cell_area_um2,7754.45
jerez_bis_eco1,core_area_um2,20661.1
jerez_bis_eco1,die_area_um2,21956.1
jerez_bis_eco1,excepted_endpoints,1040
jerez_bis_eco1,exceptions,16
jerez_bis_eco1,hold_slack_ns,0.006483
jerez_bis_eco1,max_delays_ns,0.909
jerez_bis_eco1,period_ns,0.909
jerez_bis_eco1,power_mw,62.4335
jerez_bis_eco1,setup_slack_ns,0.025549
jerez_bis_eco1,synth_cells,44712
jerez_bis_eco1,timed_endpoints,34939
jerez_bis_eco1,wire_length_um,293920
