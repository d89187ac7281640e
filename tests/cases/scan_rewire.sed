s/(scan_in\[3\])/(scan_in[4])/
