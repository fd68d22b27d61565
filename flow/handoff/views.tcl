# One hand-off view of the final layout, chosen by HANDOFF_VIEW
set results $::env(HANDOFF_RESULTS)
set out $::env(HANDOFF_OUT)
set view $::env(HANDOFF_VIEW)
set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_liberty $::env(HANDOFF_SRAM_LIBERTY)

# Extraction rules of each corner
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}

read_db $results/6_final.odb

switch $view {
  spef {
    # Parasitics of one corner, from the kit's OpenRCX rules for it
    set corner $::env(HANDOFF_CORNER)
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.[dict get $corner_rules $corner].calibre
    write_spef $out/sapote_nfe_$corner.spef
  }

  layout {
    write_abstract_lef -bloat_occupied_layers $out/sapote_nfe.lef

    # Netlists, with and without supply pins, both without fill. Antenna diodes stay, since the
    # SPEF holds their pins. Taps have only supply pins and stay in the one with them.
    set fills {}
    set taps {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        switch [$master getType] {
          CORE_SPACER { lappend fills [$master getName] }
          CORE_WELLTAP { lappend taps [$master getName] }
        }
      }
    }
    write_verilog -remove_cells [concat $fills $taps] $out/sapote_nfe.v
    write_verilog -include_pwr_gnd -remove_cells $fills $out/sapote_nfe_pg.v
  }

  sdc {
    # One mode's constraints, written out flat with the tree in place
    # The chip's own drivers replace set_driving_cell, which write_timing_model would otherwise
    # count into every input arc. The port references are taken at all three corners at once, so
    # that the register chosen for each interface is the nearest to the mean at every corner.
    set mode $::env(HANDOFF_MODE)
    define_corners {*}[dict keys $corner_rules]
    foreach corner [dict keys $corner_rules] {
      read_liberty -corner $corner $cell_dir/sky130_fd_sc_hd__$corner.lib
      read_liberty -corner $corner $sram_liberty
      read_spef -corner $corner $out/sapote_nfe_$corner.spef
    }
    rename set_driving_cell handoff_set_driving_cell
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_sdc constraints/sapote_nfe_$mode.sdc
    write_sdc -no_timestamp $out/sapote_nfe_$mode.sdc
  }

  lib {
    # Timing model of one mode at one corner
    # Each corner gets a session of its own, because with several loaded OpenSTA can give a
    # fast model the slow corner's clock arrival, which hides hold misses at the top.
    set mode $::env(HANDOFF_MODE)
    set corner $::env(HANDOFF_CORNER)
    read_liberty $cell_dir/sky130_fd_sc_hd__$corner.lib
    read_liberty $sram_liberty
    read_spef $out/sapote_nfe_$corner.spef
    read_sdc $out/sapote_nfe_$mode.sdc
    write_timing_model -library_name sapote_nfe_${mode}_$corner $out/sapote_nfe_${mode}_$corner.lib
  }

  default {
    error "unknown view $view"
  }
}
