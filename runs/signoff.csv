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
anole_cxb,cell_area_um2,27384.8
anole_cxb,core_area_um2,70427.9
anole_cxb,die_area_um2,72786.9
anole_cxb,excepted_endpoints,28
anole_cxb,exceptions,9
anole_cxb,hold_slack_ns,-0.00353
anole_cxb,max_delays_ns,3
anole_cxb,period_ns,1
anole_cxb,power_mw,117.579
anole_cxb,setup_slack_ns,-0.107843
anole_cxb,synth_cells,161031
anole_cxb,timed_endpoints,126652
anole_cxb,wire_length_um,1.91798e+06
