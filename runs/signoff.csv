name,figure,value
anole_cxb,bench_coherent_d2h_gbps,21.95
anole_cxb,bench_coherent_h2d_gbps,19.59
anole_cxb,bench_coherent_req_rate,0.643
anole_cxb,bench_coherent_snp_rate,0.702
anole_cxb,bench_cycles,7754
anole_cxb,bench_d2h_gbps,23.72
anole_cxb,bench_h2d_gbps,20.49
anole_cxb,bench_mixed_req_rate,0.791
anole_cxb,bench_mixed_snp_rate,0.681
anole_cxb,bench_random_req_rate,0.842
anole_cxb,bench_random_snp_rate,0.817
anole_cxb,bench_read_1us_gbps,32
anole_cxb,bench_req_latency_cycles,5
anole_cxb,bench_req_rate,0.687
anole_cxb,bench_snp_latency_cycles,5
anole_cxb,bench_snp_rate,1
anole_cxb,bench_strided_req_rate,0.504
anole_cxb,bench_strided_snp_rate,0.503
anole_cxb,cell_area_um2,27524.9
anole_cxb,core_area_um2,70427.9
anole_cxb,die_area_um2,72786.9
anole_cxb,excepted_endpoints,28
anole_cxb,exceptions,9
anole_cxb,hold_slack_ns,-0.0032
anole_cxb,max_delays_ns,3
anole_cxb,period_ns,1
anole_cxb,power_mw,117.506
anole_cxb,setup_slack_ns,-0.091775
anole_cxb,synth_cells,161473
anole_cxb,timed_endpoints,126654
anole_cxb,wire_length_um,1.88062e+06
