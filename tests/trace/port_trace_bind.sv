bind qam_analyzer port_trace u_port_trace (.*);
