# Layer scales left out, so that the fit finds them afresh.
set layer_scales {}
