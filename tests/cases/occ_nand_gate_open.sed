# The gate of the nand_clk gated branch is held open
/sdlclkp_[0-9]* *\\u_nand_occ\.u_gated_gate\.u_cell /,/;/ s/\.GATE([^)]*)/.GATE(1'b1)/
