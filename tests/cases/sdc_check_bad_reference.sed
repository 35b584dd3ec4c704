# req_data[6] takes its delays from a clock pin that the netlist does not have
/\[get_ports {req_data\[6\]}\]$/s|/CLK}\]|/CLKX}]|
