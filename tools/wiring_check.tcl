# Opens and dead ends of the routed nets, by laypnr's check_wiring
set wiring_faults [check_wiring -verbose]
