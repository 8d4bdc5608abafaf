# Extraction of a final database with its metal fill as grounded metal
#
# The extraction that the flow and sign-off run reads no fill: the database
# keeps fill as fill shapes, which it leaves out, and the SPEF of the tile's
# final database came out byte for byte the same with and without them
# (run r13). This session copies each fill shape onto the ground net as a
# special wire, which the extraction reads as a grounded conductor, and
# extracts as sign-off does: the kit's rules, sign-off's cut resistances and
# one nominal corner, scaled to each corner by its capacitance. Grounded fill
# gives each wire beside it the most capacitance that the fill can add, so
# it bounds setup. FILL_MODE none extracts the same database with the fill
# left as it is, which should give sign-off's own parasitics.
#
# FILL_FAULT_NETS names nets beside which the session also lays grounded
# metal at the layer's minimum spacing, along every routed segment, to show
# that the timing check fails on such a layout.

source flow/lib/fill_clearance.tcl
set db $::env(FILL_DB)
set mode $::env(FILL_MODE)
set out_dir $::env(FILL_OUT)
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set fault_nets [expr {[info exists ::env(FILL_FAULT_NETS)] ? $::env(FILL_FAULT_NETS) : {}}]

# sign-off's cut resistances in ohms, as its extraction script sets them
# (read in its parasitics folder of run r12)
set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
# capacitance scale of each corner, as the C_UNIT lines of sign-off's SPEF give it
set corners {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}

proc fail {message} {
  puts "fill_timing_extract: ERROR $message"
  exit 2
}

if {$mode ni {grounded none}} {
  fail "FILL_MODE is $mode, not grounded or none"
}
foreach file [list $db $rules] {
  if {![file isfile $file]} {
    fail "missing file $file"
  }
}
file mkdir $out_dir
read_db $db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ground [$block findNet VSS]
if {$ground eq "NULL" || [$ground getSigType] ne "GROUND"} {
  fail "no ground net VSS in $db"
}

# count the fill shapes on each layer
set fills [$block getFills]
set per_layer {}
foreach fill $fills {
  dict incr per_layer [[$fill getTechLayer] getName]
}
if {![llength $fills]} {
  fail "$db holds no fill"
}

# copy the fill onto the ground net
set added 0
if {$mode eq "grounded"} {
  set wire [odb::dbSWire_create $ground ROUTED]
  foreach fill $fills {
    set box [$fill getRect]
    odb::dbSBox_create $wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    incr added
  }
}

# lay grounded metal at minimum spacing beside the named nets
set fault_shapes 0
if {[llength $fault_nets]} {
  set wire [odb::dbSWire_create $ground ROUTED]
  foreach name $fault_nets {
    # the database escapes the brackets of bus bits
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      fail "fault net $name not found"
    }
    foreach box [net_wire_boxes $net] {
      lassign $box layer x1 y1 x2 y2
      set space [$layer getSpacing]
      set width [$layer getMinWidth]
      if {$x2 - $x1 >= $y2 - $y1} {
        set sides [list [list $x1 [expr {$y2 + $space}] $x2 [expr {$y2 + $space + $width}]] \
          [list $x1 [expr {$y1 - $space - $width}] $x2 [expr {$y1 - $space}]]]
      } else {
        set sides [list [list [expr {$x2 + $space}] $y1 [expr {$x2 + $space + $width}] $y2] \
          [list [expr {$x1 - $space - $width}] $y1 [expr {$x1 - $space}] $y2]]
      }
      foreach side $sides {
        odb::dbSBox_create $wire $layer {*}$side STRIPE
        incr fault_shapes
      }
    }
  }
}

# extract and scale
dict for {layer ohms} $cuts {
  set found [$tech findLayer $layer]
  if {$found eq "NULL"} {
    fail "no layer $layer in the technology"
  }
  $found setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set raw $out_dir/nominal.spef
write_spef $raw
set stream [open $raw]
set text [read $stream]
close $stream
dict for {corner scale} $corners {
  if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
    fail "$raw has no '*C_UNIT 1 PF' line"
  }
  set stream [open $out_dir/$corner.spef w]
  puts -nonewline $stream $scaled
  close $stream
}

# write the summary
set stream [open $out_dir/extract.txt w]
puts $stream "database $db"
puts $stream "mode $mode"
dict for {layer count} $per_layer {
  puts $stream "fill $layer $count"
}
puts $stream "grounded $added"
puts $stream "fault_shapes $fault_shapes"
close $stream
puts "fill_timing_extract: $mode, [llength $fills] fill shapes, $added grounded, $fault_shapes beside [llength $fault_nets] fault nets"
