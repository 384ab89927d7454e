#------------------------------------------------------------------------------
# views.tcl  Timing model, abstract and constraints of the final block
#------------------------------------------------------------------------------
# One corner is loaded (CORNERS on the command line), VIEW_CORNER names it
# and VIEW_MODE picks the constraints: func writes the model, shift only its
# constraints
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set out $::env(VIEW_OUT)

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

#------------------------------------------------------------------------------
# Constraints
#------------------------------------------------------------------------------
# The model must not hold the boundary's driving cells and loads, which the
# caller's own cells replace, so those calls are kept aside and applied only
# before the constraints are written. The derates are also recorded.
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1

set ::boundary_calls {}
set ::derate_calls {}
foreach command {set_driving_cell set_load set_timing_derate} {
  rename $command ${command}_applied
}
proc set_driving_cell {args} {
  lappend ::boundary_calls [list set_driving_cell {*}$args]
}
proc set_load {args} {
  lappend ::boundary_calls [list set_load {*}$args]
}
proc set_timing_derate {args} {
  lappend ::derate_calls $args
  set_timing_derate_applied {*}$args
}
read_sdc $::env(VIEW_SDC)
foreach command {set_driving_cell set_load set_timing_derate} {
  rename $command ""
  rename ${command}_applied $command
}
set_propagated_clock [all_clocks]

#------------------------------------------------------------------------------
# Views
#------------------------------------------------------------------------------
if {$mode eq "func"} {
  set name [expr {$corner eq "slow" ? "bpu_ss_aged" : "bpu_ff"}]

  # write_timing_model sets the constraints' derates aside and writes bare
  # library delays. Each delay arc is therefore annotated first with its
  # delay times the derate that the constraints give it, early on the
  # minimum and late on the maximum, and the model keeps the annotations.

  # Derates by side, for cells, nets and each derated library cell
  set factors [dict create]
  foreach side {early late} {
    dict set factors $side cell 1.0
    dict set factors $side net 1.0
  }
  foreach call $::derate_calls {
    set sides {early late}
    set kinds {cell net}
    set words {}
    foreach word $call {
      switch -- $word {
        -early      { set sides early }
        -late       { set sides late }
        -cell_delay { set kinds cell }
        -net_delay  { set kinds net }
        default {
          if {[string match -* $word]} {
            error "views.tcl: set_timing_derate $word cannot be carried into the model"
          }
          lappend words $word
        }
      }
    }
    set objects [lassign $words value]
    set keys $kinds
    if {[llength $objects] > 0} {
      set keys {}
      foreach object [concat {*}$objects] {
        if {[sta::object_type $object] ne "LibertyCell" || $kinds ne "cell"} {
          error "views.tcl: a derate on [get_full_name $object] cannot be carried into the model"
        }
        lappend keys cell:[get_name $object]
      }
    }
    foreach side $sides {
      foreach key $keys {
        dict set factors $side $key $value
      }
    }
  }
  puts "Derates carried into the model: $factors"

  # Annotated arcs
  set delay_roles {combinational {Reg Clk to Q} {Reg Set/Clr} {Latch D to Q} {Latch En to Q}
                   {tristate enable} {tristate disable}}
  set check_roles {setup hold recovery removal width period skew nochange}
  sta::find_delays
  set vertices [sta::vertex_iterator]
  while {[$vertices has_next]} {
    set edges [[$vertices next] in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      if {$role eq "wire"} {
        set kind net
      } elseif {$role in $delay_roles} {
        set kind cell:[get_name [[[$edge to_pin] instance] liberty_cell]]
        if {![dict exists $factors early $kind]} {
          set kind cell
        }
      } elseif {$role in $check_roles} {
        continue
      } else {
        error "views.tcl: no derate known for arcs of role $role"
      }
      set early [dict get $factors early $kind]
      set late [dict get $factors late $kind]
      foreach arc [$edge timing_arcs] {
        set fast [$edge arc_delay $arc $corner min]
        set slow [$edge arc_delay $arc $corner max]
        sta::set_arc_delay $edge $arc $corner min [expr {$fast * $early}]
        sta::set_arc_delay $edge $arc $corner max [expr {$slow * $late}]
      }
    }
    $edges finish
  }
  $vertices finish
  report_annotated_delay

  # The model carries no source latency of its own
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name $name -cell_name bpu $out/$name.lib
  unset_clock_latency -source [all_clocks]

  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/bpu.lef
  }
}

foreach call $::boundary_calls {
  {*}$call
}
if {$corner eq "slow"} {
  write_sdc -no_timestamp $out/bpu_$mode.sdc
}
