name,figure,value
swale_dmc,bench_bus_util_pct,96.2
swale_dmc,bench_idle_latency_cycles,4
swale_dmc,bench_max_request_latency_cycles,724
swale_dmc,bench_refresh_most_owed_in_hot_switch,7
swale_dmc,bench_refresh_owed_before_hot_switch,6
swale_dmc,bench_refresh_owed_before_switch,6
swale_dmc,cell_area_um2,16527.7
swale_dmc,core_area_um2,42200.9
swale_dmc,die_area_um2,44069.9
swale_dmc,excepted_endpoints,900
swale_dmc,exceptions,12
swale_dmc,hold_slack_ns,0.009475
swale_dmc,logic_power_mw,17.3542
swale_dmc,max_delays_ns,1.25
swale_dmc,period_ns,1.25
swale_dmc,power_mw,36.9595
swale_dmc,setup_slack_ns,0.037651
swale_dmc,synth_cells,86545
swale_dmc,timed_endpoints,61882
swale_dmc,wire_length_um,1.19528e+06
