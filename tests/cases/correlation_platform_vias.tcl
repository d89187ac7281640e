# The platform's via resistance of 2 ohms a cut, as the database holds it
# after setRC.tcl, in place of the technology LEF's.
set via_resistance {Via1 2.0 Via2 2.0 Via3 2.0 Via4 2.0 TopVia1 0.4 TopVia2 0.22}
