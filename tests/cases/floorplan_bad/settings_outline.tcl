source flow/settings.tcl

# A utilization window and an outline ratio that the design cannot meet
set utilization_window {60.0 70.0}
set outline_ratio_window {1.0 2.0}
