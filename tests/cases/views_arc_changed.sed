# The setup of rpt_valid, rising, at zero slews becomes 0.5 ns.
/^    pin("rpt_valid") {$/,/^    }$/{
/timing_type : setup_rising;/,/values(/s/values("[^,]*,/values("0.5,/
}
