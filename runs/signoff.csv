name,figure,value
brecon,bench_link_occupancy_pct,63.84
brecon,bench_lost_records,0
brecon,bench_out_bytes_per_cycle,1
brecon,cell_area_um2,1.20986e+06
brecon,core_area_um2,3.44192e+06
brecon,die_area_um2,7.9395e+06
brecon,excepted_endpoints,37638
brecon,exceptions,20
brecon,hold_slack_ns,0.048849
brecon,max_delays_ns,34.9501
brecon,multicycles,1
brecon,period_ns,8.3167
brecon,power_mw,93.4725
brecon,setup_slack_ns,0.035786
brecon,synth_cells,44457
brecon,timed_endpoints,66750
brecon,wire_length_um,6.41305e+06
