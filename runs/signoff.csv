name,figure,value
hirta_mtm,cell_area_um2,17737.2
hirta_mtm,core_area_um2,48095.8
hirta_mtm,die_area_um2,50047.9
hirta_mtm,hold_slack_ns,0.006143
hirta_mtm,period_ns,0.909
hirta_mtm,power_mw,156.502
hirta_mtm,setup_slack_ns,0.065349
hirta_mtm,wire_length_um,837722
