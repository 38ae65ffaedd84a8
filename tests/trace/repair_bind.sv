bind qam_analyzer repair_monitor u_repair_monitor (.*);
