# A Tcl variable, which is no SDC
1i set outside 400
# req_data[5] loses its input delays
/\[get_ports {req_data\[5\]}\]$/d
