s/\.A(scan_in\[3\])/.A(scan_in[4])/
