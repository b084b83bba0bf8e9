# Clock arrivals and per-pin slack of the routed top, flat or through the tile views, at one corner (func)
# usage: M_CORNER=SS|FF M_FLAT=0|1 M_BUILD=build sta -no_init -threads 2 -exit scripts/own/clock_gap.tcl
set corner $::env(M_CORNER)
set flat $::env(M_FLAT)
set mode func
set kit_dir $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $kit_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set B $::env(M_BUILD)
if {$flat} {
  read_verilog $B/tile/6_final.v
} else {
  read_liberty $B/tile/views/abus_tile_[expr {$corner eq "SS" ? "slow" : "fast"}].lib
}
read_verilog $B/top/6_final.v
link_design abus_top
set tiles [lsort [lmap cell [get_cells -filter "ref_name == abus_tile" *] { get_full_name $cell }]]
read_spef $B/signoff/abus_top/parasitics/$corner.spef
if {$flat} {
  foreach tile $tiles { read_spef -path $tile $B/signoff/abus_tile/parasitics/$corner.spef }
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc constraints/abus_top.sdc
set tag [expr {$flat ? "flat" : "views"}]
set side [expr {$corner eq "SS" ? "max" : "min"}]
puts "M $tag $corner worst setup [sta::time_sta_ui [sta::worst_slack_cmd max]] hold [sta::time_sta_ui [sta::worst_slack_cmd min]]"

# clock pin arrival and the cells from the port
foreach tile $tiles {
  set pin [get_pins $tile/clk]
  if {$flat} {
    set a_min [get_property [get_pins $tile/clk] arrival_min_rise]
  }
  set net [get_nets -of_objects $pin]
  set chain {}
  set p $pin
  for {set i 0} {$i < 40} {incr i} {
    set drv [lindex [get_pins -of_objects [get_nets -of_objects $p] -filter "direction == output"] 0]
    if {$drv eq ""} { lappend chain PORT; break }
    set inst [get_cells -of_objects $drv]
    lappend chain "[get_full_name $inst]([get_property $inst ref_name]):[format %.1f [get_property $drv arrival_${side}_rise]]"
    set p [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
  }
  if {$flat} {
    # hierarchical pin has no vertex: read the first leaf load inside
    set leaf [lindex [get_pins -of_objects [get_nets $tile/clk] -filter "direction == input && is_hierarchical == 0"] 0]
    set arr [get_property $leaf arrival_${side}_rise]
  } else {
    set arr [get_property $pin arrival_${side}_rise]
  }
  puts "M $tag $corner clkpin $tile [format %.2f $arr] depth [llength $chain] chain [join [lreverse $chain] { > }]"
}

# register arrival by group (flat only for tiles)
proc group_of {name} {
  if {[regexp {^(u_tile[0-9])/} $name -> t]} { return $t }
  if {[regexp {^(u_tile[0-9])$} $name -> t]} { return "${t}_pin" }
  return spine
}
set sums [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
  set name [get_full_name $pin]
  set g [group_of $name]
  set a [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $a] || abs($a) > 1e6} continue
  dict incr cnt $g
  dict set sums $g [expr {[expr {[dict exists $sums $g] ? [dict get $sums $g] : 0.0}] + $a}]
}
dict for {g s} $sums {
  puts [format "M %s %s regmean %s %d %.2f" $tag $corner $g [dict get $cnt $g] [expr {$s / [dict get $cnt $g]}]]
}

# ten worst hold endpoints (FF) or setup (SS)
foreach path [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  puts [format "M %s %s worst %s %.2f from %s to %s" $tag $corner $side [sta::time_sta_ui [$path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# worst slack through each tile pin, hold (min) and setup (max)
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    set pname [get_property $pin lib_pin_name]
    if {$pname eq ""} { set pname [lindex [split [get_full_name $pin] /] end] }
    if {[regexp {^(clk|VDD|VSS)$} $pname]} continue
    set dir [get_property $pin direction]
    foreach s {min max} {
      if {$flat} {
        set net [get_nets $tile/$pname]
        if {$dir eq "input"} {
          set leaves [get_pins -of_objects $net -filter "direction == input && is_hierarchical == 0"]
        } else {
          set leaves {}
          foreach l [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input && is_hierarchical == 0"] {
            if {![string match "$tile/*" [get_full_name $l]]} { lappend leaves $l }
          }
        }
        set w 1e9
        foreach l $leaves {
          set v [get_property $l slack_$s]
          if {[string is double -strict $v] && $v < $w} { set w $v }
        }
      } else {
        if {$dir eq "input"} {
          set w [get_property $pin slack_$s]
        } else {
          set w 1e9
          foreach l [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input && is_hierarchical == 0"] {
            set v [get_property $l slack_$s]
            if {[string is double -strict $v] && $v < $w} { set w $v }
          }
        }
      }
      puts [format "M %s %s pin %s %s %s %s %s" $tag $corner $tile $pname $dir $s $w]
    }
  }
}
