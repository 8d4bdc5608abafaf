# Abstract of the top with antenna figures

source flow/lib/common.tcl
set out_dir $::env(HANDOFF_DIR)
set tile_db_file build/stap_tile/6_final.odb

proc progress {message} {
  puts "handoff lef: $message"
  flush stdout
}

# read the antenna figures of the kit's cells and the SRAMs
# Each pin keeps the largest figure of its lines, since a pin repeats the same
# area for each layer that it names.
proc read_antenna_figures {lef} {
  global figures
  set stream [open $lef]
  set macro ""
  set pin ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
      set key $macro/$pin/$kind
      if {![info exists figures($key)] || $value > $figures($key)} {
        set figures($key) $value
      }
    }
  }
  close $stream
}

foreach lef [list $platform_dir/lef/sg13g2_stdcell.lef $sram_dir/lef/$echo_sram.lef $sram_dir/lef/$bank_sram.lef] {
  read_antenna_figures $lef
}
progress "read [array size figures] pin figures from the kit and SRAM LEFs"

# sum the gate and diffusion areas of the cell pins on a net
# A pin of a tile has no figures in the tile's abstract, so its net is
# followed inside the tile's own final database.
proc net_areas {net} {
  global figures tile_block
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$master getName] eq "stap_tile"} {
      set inner [$tile_block findBTerm $pin]
      if {$inner eq "NULL"} {
        error "stap_tile has no port $pin in its database"
      }
      lassign [net_areas [$inner getNet]] inner_gate inner_diff
      incr ::tile_nets
      set gate [expr {$gate + $inner_gate}]
      set diff [expr {$diff + $inner_diff}]
      continue
    }
    set key [$master getName]/$pin
    if {![info exists figures($key/GATE)] && ![info exists figures($key/DIFF)]} {
      error "no antenna figure for $key"
    }
    if {[info exists figures($key/GATE)]} {
      set gate [expr {$gate + $figures($key/GATE)}]
    }
    if {[info exists figures($key/DIFF)]} {
      set diff [expr {$diff + $figures($key/DIFF)}]
    }
  }
  return [list $gate $diff]
}

# open the tile's database beside the top's
progress "reading $tile_db_file"
set tile_db [odb::dbDatabase_create]
odb::read_db $tile_db $tile_db_file
set tile_block [[$tile_db getChip] getBlock]

progress "reading build/stap/6_final.odb"
read_db build/stap/6_final.odb
set block [ord::get_db_block]

# write the abstract
set raw_lef $out_dir/stap.abstract.lef
write_abstract_lef -bloat_occupied_layers $raw_lef
progress "wrote $raw_lef"

# work out each pin's antenna lines
# Inputs get the gate area that their net reaches inside the block, outputs
# the diffusion area of their driver. A diode on the net adds its diffusion
# area to an input as well.
set counts {input 0 output 0 diode 0}
set tile_nets 0
set unread {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  lassign [net_areas [$bterm getNet]] gate diff
  set lines {}
  if {[$bterm getIoType] eq "INPUT"} {
    # An unread input has nothing on its net and takes no figure.
    if {[llength [[$bterm getNet] getITerms]] == 0} {
      lappend unread $name
      continue
    }
    if {$gate <= 0.0} {
      error "input $name reaches no gate"
    }
    if {$diff > 0.0} {
      lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $layer]
      dict incr counts diode
    }
    lappend lines "    ANTENNAMODEL OXIDE1 ;" \
      [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate $layer]
    dict incr counts input
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    if {$diff <= 0.0} {
      error "output $name has no driver"
    }
    lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $layer]
    dict incr counts output
  } else {
    error "pin $name is [$bterm getIoType]"
  }
  set antenna($name) [join $lines "\n"]
}
progress "figures for [dict get $counts input] inputs ([dict get $counts diode] with a diode) and\
  [dict get $counts output] outputs, none for the unread inputs [join $unread {, }]"

# put the lines after each pin's USE line
set stream [open $raw_lef]
set text [read $stream]
close $stream
set result {}
set pin ""
set placed 0
foreach line [split $text "\n"] {
  lappend result $line
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
  if {[regexp {^\s*USE\s+SIGNAL\s*;} $line] && [info exists antenna($pin)]} {
    lappend result $antenna($pin)
    incr placed
  }
}
if {$placed != [array size antenna]} {
  error "placed antenna lines on $placed pins of [array size antenna]"
}
set lef $out_dir/stap.lef
set stream [open $lef w]
puts -nonewline $stream [join $result "\n"]
close $stream
file delete $raw_lef
progress "wrote $lef with antenna figures on $placed pins, $tile_nets of their nets followed into a tile"
