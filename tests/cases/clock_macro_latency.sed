# The read clock of the SRAM view gets 100 ps of internal latency; the clock check must count it.
/pin(rclk)/,/min_period/{
/min_period/a\
        timing() {\
            timing_type : max_clock_tree_path ;\
            cell_rise(scalar) { values ("0.100"); }\
            cell_fall(scalar) { values ("0.100"); }\
        }\
        timing() {\
            timing_type : min_clock_tree_path ;\
            cell_rise(scalar) { values ("0.100"); }\
            cell_fall(scalar) { values ("0.100"); }\
        }
}
