bind qam_analyzer port_trace u_port_trace (.*);

bind sram_1p_512x32 sram_enable_check u_enable_check (.*);

bind capture_read read_restart_check u_restart_check (.*);
