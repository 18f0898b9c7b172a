name,figure,value
link_port,bench_header_latency_max_cycles,12
link_port,bench_measure_end_ns,6203.5
link_port,bench_measure_start_ns,2203.5
link_port,bench_port_rate_pct,100
link_port,cell_area_um2,4453.71
link_port,core_area_um2,11951.3
link_port,die_area_um2,13028.4
link_port,excepted_endpoints,1236
link_port,exceptions,27
link_port,hold_slack_ns,0.006793
link_port,max_delays_ns,5.8999
link_port,period_ns,0.8333
link_port,power_mw,63.5118
link_port,setup_slack_ns,0.004095
link_port,synth_cells,25898
link_port,timed_endpoints,40124
link_port,wire_length_um,254508
router,bench_header_latency_max_cycles,12
router,bench_measure_end_ns,6203.5
router,bench_measure_start_ns,2203.5
router,bench_port_rate_pct,100
router,cell_area_um2,10109.7
router,core_area_um2,133485
router,die_area_um2,137465
router,excepted_endpoints,630
router,exceptions,15
router,hold_slack_ns,-0.017584
router,max_delays_ns,1.2
router,period_ns,0.8333
router,power_mw,330.398
router,setup_slack_ns,-0.037449
router,synth_cells,53049
router,timed_endpoints,74009
router,wire_length_um,1.02988e+06
