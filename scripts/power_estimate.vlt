`verilator_config

// activity of the bench and the block's own nets, none inside the cell and macro models
tracing_off -file "*/cells.v"
tracing_off -file "*/RM_IHPSG13_*"
tracing_off -file "*/sg13g2_slgcp_1.sv"
