# The APB clock mux is held on apb_clk, so in shift the APB chain (chain 7) never sees scan_clk
/mux2_[0-9]* *\\u_apb_clock_mux\.u_cell /,/;/ s/\.S([^)]*)/.S(1'b0)/
