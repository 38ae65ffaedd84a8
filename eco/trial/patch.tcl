# spare inputs moved between tie nets and onto another spare, a trial of the metal-only ECO stage
# Each pin is an input of a free spare cell whose output drives nothing, so no function changes.
rewire spare_axil_registers_nand2_1/B spare_axil_registers_nor2_1_low
rewire spare_capture_read_nand2_0/B spare_axil_registers_nor2_1_low
rewire spare_axil_registers_inv_2/A spare_axil_registers_nand2_1/Y
