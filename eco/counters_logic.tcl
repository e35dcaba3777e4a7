# ==============================================================================
# counters_logic.tcl -- logic of nets, evaluated through library functions
# ==============================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Output pin functions of the library, as Tcl expressions on an array v
# whose entries are bit vectors: one bit for each input vector
set cell_functions {}
proc cell_function {master} {
  global cell_functions
  if {![dict exists $cell_functions $master]} {
    set output ""
    foreach port [get_lib_pins -of_objects [lindex [get_lib_cells */$master] 0]] {
      if {[get_property $port direction] eq "output" && [$port function] ne ""} {
        set text [string map {* & + | ! ~} [$port function]]
        regsub -all {\m([A-Z][A-Z0-9_]*)\M} $text {$v(\1)} text
        set output [list [get_property $port name] $text]
      }
    }
    dict set cell_functions $master $output
  }
  return [dict get $cell_functions $master]
}

# Bit vector of a net over the leaf nets' bit vectors, evaluated through
# combinational cells, failing on a flip-flop or a cell without a function.
# Bits above the vectors' width are left as they come.
proc net_value {net leaves} {
  upvar #0 net_values values
  set name [$net getName]
  if {[dict exists $leaves $name]} {
    return [dict get $leaves $name]
  }
  if {[info exists values($name)]} {
    return $values($name)
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    utl::error FLW 205 "$name has no driver inside the cone"
  }
  set inst [$driver getInst]
  lassign [cell_function [[$inst getMaster] getName]] output text
  if {$output ne [[$driver getMTerm] getName]} {
    utl::error FLW 205 "$name is driven by [$inst getName], which is no combinational cell"
  }
  array set v {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set v([[$iterm getMTerm] getName]) [net_value [$iterm getNet] $leaves]
    }
  }
  set values($name) [expr $text]
  return $values($name)
}

# Whether a net takes, over every value of the leaf nets given, the values
# of the binary string given, vector 0 first. Leaf b is bit b of the vector
# number, and all vectors are evaluated at once as the bits of one integer.
proc matches {net leaf_nets expected} {
  global net_values
  set width [llength $leaf_nets]
  set count [expr {1 << $width}]
  if {[string length $expected] != $count} {
    utl::error FLW 216 "[string length $expected] values given for $count vectors"
  }
  set leaves {}
  for {set bit 0} {$bit < $width} {incr bit} {
    set run [expr {1 << $bit}]
    set pattern [string repeat "[string repeat 1 $run][string repeat 0 $run]" [expr {$count / (2 * $run)}]]
    dict set leaves [[lindex $leaf_nets $bit] getName] [expr "0b$pattern"]
  }
  array unset net_values
  set mask [expr {(1 << $count) - 1}]
  set value [expr {[net_value $net $leaves] & $mask}]
  return [expr {$value == "0b[string reverse $expected]"}]
}

# NAND of count[14:0] over all 2^15 values
proc is_low_carry {carry bits} {
  return [matches $carry [lrange $bits 0 14] [string repeat 1 [expr {(1 << 15) - 1}]]0]
}

# strobe & ~(count == 0xFFFF) over all 2^17 values of count and strobe
proc is_saturating_enable {enable bits strobe} {
  set expected [string repeat 0 [expr {1 << 16}]][string repeat 1 [expr {(1 << 16) - 1}]]0
  return [matches $enable [concat $bits [list $strobe]] $expected]
}
