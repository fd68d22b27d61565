{
 "top": "sapote_nfe",
 "files": [
  "rtl/nfe_pkg.sv",
  "rtl/nfe_address_unit.sv",
  "rtl/nfe_apb_regs.sv",
  "rtl/nfe_async_fifo.sv",
  "rtl/nfe_busy_timer.sv",
  "rtl/nfe_clock_gate.sv",
  "rtl/nfe_clock_mux.sv",
  "rtl/nfe_cmd_decoder.sv",
  "rtl/nfe_command_log.sv",
  "rtl/nfe_core.sv",
  "rtl/nfe_core_bank.sv",
  "rtl/nfe_crossing_reset.sv",
  "rtl/nfe_datain_pack.sv",
  "rtl/nfe_gray_sync.sv",
  "rtl/nfe_host_engine.sv",
  "rtl/nfe_injector.sv",
  "rtl/nfe_load_register.sv",
  "rtl/nfe_nand_bank.sv",
  "rtl/nfe_nand_side.sv",
  "rtl/nfe_nand_stream.sv",
  "rtl/nfe_occ.sv",
  "rtl/nfe_page_cache.sv",
  "rtl/nfe_phy_if.sv",
  "rtl/nfe_plane_timer.sv",
  "rtl/nfe_reg_handshake.sv",
  "rtl/nfe_reset_sync.sv",
  "rtl/nfe_sram_512x32.sv",
  "rtl/nfe_sync.sv",
  "rtl/nfe_wake.sv",
  "rtl/nfe_window.sv",
  "rtl/sapote_nfe.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 12.5,
   "target_ns": 12.5
  },
  {
   "port": "nand_clk",
   "period_ns": 12.0,
   "target_ns": 12.0
  },
  {
   "port": "apb_clk",
   "period_ns": 40.0,
   "target_ns": 40.0
  },
  {
   "port": "scan_clk",
   "period_ns": 50.0,
   "target_ns": 50.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "nand_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "apb_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "sapote_nfe_tb",
  "files": [
   "tb/nfe_tb_pkg.sv",
   "tb/nfe_tb_apb.sv",
   "tb/nfe_tb_dram.sv",
   "tb/nfe_tb_nand.sv",
   "tb/sapote_nfe_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/injector_vectors.hex"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=status,starvation,program_short",
   "+test=program",
   "+test=window_hits",
   "+test=axi,program_wait",
   "+test=idle,injector,column",
   "+test=resets",
   "+test=reset_random",
   "+test=gating",
   "+test=misc,ready_log",
   "+test=staging",
   "+test=program_cuts,program_din"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/nfe_model.py",
 "macros": [
  "sky130_sram_2kbyte_1rw1r_32x512_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/sapote_nfe_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
