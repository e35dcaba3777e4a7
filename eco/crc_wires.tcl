# ==============================================================================
# crc_wires.tcl -- routed wire shapes and router markers
# ==============================================================================
#
# Shared by the frame CRC ECO's stages: crc_eco.tcl finds the held Metal2
# from the shapes, crc_held.tcl turns held wires into special wires and
# writes the routed nets' opcodes, and crc_route.tcl encodes those opcodes
# in the ECO's database, reads them back to compare, and reads the router's
# markers. tests/cases/eco/wires_selftest.tcl shows the two checks failing
# on bad inputs.

# A patch's corners, relative to the path's point, are the rectangle
# opcode's value and the three operands after it (dbWireDecoder::getRect
# takes references, which Tcl cannot pass).
proc rect_deltas {wire id} {
  return [lmap index [list $id [expr {$id + 1}] [expr {$id + 2}] [expr {$id + 3}]] {$wire getData $index}]
}

# Call segment_cmd with a layer and a rectangle for each segment (its end
# extensions included) and each patch, and via_cmd with a via (block or
# technology via) and its point for each via.
proc wire_shapes {wire segment_cmd via_cmd} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points {}
  set first 0
  while {1} {
    set op [$decoder next]
    switch $op {
      0 {
        set layer [$decoder getLayer]
        set first 1
      }
      1 {
        set layer [$decoder getLayer]
        lassign [dict get $points [$decoder getJunctionValue]] x y
        set first 0
      }
      4 - 5 {
        set id [$decoder getJunctionId]
        if {$op == 4} {
          lassign [$decoder getPoint] x y
        } else {
          lassign [$decoder getPoint_ext] x y
        }
        dict set points $id [list $x $y]
        if {!$first} {
          set shape [$wire getShape $id]
          {*}$segment_cmd [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
        set first 0
      }
      6 - 7 {
        dict set points [$decoder getJunctionId] [list $x $y]
        if {$op == 6} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        {*}$via_cmd $via $x $y
        # The path goes on along the via's other layer.
        if {[$via getBottomLayer] eq $layer} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        set first 0
      }
      8 {
        lassign [rect_deltas $wire [$decoder getJunctionId]] x1 y1 x2 y2
        {*}$segment_cmd $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
      }
      9 - 10 - 11 {
      }
      12 {
        break
      }
      default {
        utl::error FLW 131 "[[$wire getNet] getName]: wire opcode $op is not handled"
      }
    }
  }
  $decoder -delete
}

# Growth of a net's shapes that keeps its non-default rule's spacing: on
# each routing layer where the rule's spacing exceeds the layer's, the
# difference (none for a net without a rule). The layer's spacing from a
# shape so grown is the rule's from the wire.
proc rule_growth {net} {
  set grow {}
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    return $grow
  }
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > [$layer getSpacing]} {
      dict set grow [$layer getName] [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
    }
  }
  return $grow
}

# A wire as a list of opcodes: {P layer type ?rule?}, {J junction layer type
# ?rule?}, {p x y id}, {e x y ext id}, {v via id}, {t via id} and
# {r dx1 dy1 dx2 dy2}. Ids are the decoder's junction ids.
proc wire_ops {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {1} {
    set op [$decoder next]
    switch $op {
      0 {
        lappend ops [list P [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      1 {
        lappend ops [list J [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      4 {
        lappend ops [list p {*}[$decoder getPoint] [$decoder getJunctionId]]
      }
      5 {
        lappend ops [list e {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
      }
      6 {
        lappend ops [list v [[$decoder getVia] getName] [$decoder getJunctionId]]
      }
      7 {
        lappend ops [list t [[$decoder getTechVia] getName] [$decoder getJunctionId]]
      }
      8 {
        lappend ops [list r {*}[rect_deltas $wire [$decoder getJunctionId]]]
      }
      11 {
        # A non-default rule belongs to the path opened just before.
        set last [lindex $ops end]
        if {[lindex $last 0] ni {P J}} {
          utl::error FLW 133 "[[$wire getNet] getName]: a rule follows no path"
        }
        lset ops end [concat $last [list [[[$decoder getRule] getNonDefaultRule] getName]]]
      }
      12 {
        break
      }
      default {
        utl::error FLW 134 "[[$wire getNet] getName]: wire opcode $op is not handled"
      }
    }
  }
  $decoder -delete
  return $ops
}

# Encode a net's wire from its opcodes
proc encode_wire {net ops} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids {}
  foreach op $ops {
    set values [lrange $op 1 end]
    switch [lindex $op 0] {
      P {
        lassign $values layer type rule
        set layer [$tech findLayer $layer]
        if {$rule eq ""} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type [[$block findNonDefaultRule $rule] getLayerRule $layer]
        }
      }
      J {
        lassign $values source layer type rule
        if {$rule eq ""} {
          $encoder newPath [dict get $ids $source] $type
        } else {
          set layer [$tech findLayer $layer]
          $encoder newPath [dict get $ids $source] $type [[$block findNonDefaultRule $rule] getLayerRule $layer]
        }
      }
      p {
        lassign $values x y id
        dict set ids $id [$encoder addPoint $x $y]
      }
      e {
        lassign $values x y ext id
        dict set ids $id [$encoder addPoint $x $y $ext]
      }
      v {
        lassign $values name id
        dict set ids $id [$encoder addVia [$block findVia $name]]
      }
      t {
        lassign $values name id
        dict set ids $id [$encoder addTechVia [$tech findVia $name]]
      }
      r {
        $encoder addRect {*}$values
      }
      default {
        utl::error FLW 125 "[$net getName]: unknown wire opcode $op"
      }
    }
  }
  $encoder end
  $encoder -delete
}

# Encode a net's wire and read it back: the opcodes must come back as they
# were given, junction ids included.
proc encode_checked {net ops} {
  encode_wire $net $ops
  if {[wire_ops [$net getWire]] ne $ops} {
    utl::error FLW 137 "the wire of [$net getName] reads back other than it was routed"
  }
}

# Nets named in the router's markers. Each marker is a 'violation type:'
# line, a 'srcs:' line naming its nets (net:NAME) and other objects, and a
# 'bbox =' line; any other line, or a marker without its 'srcs:' line, is an
# unread report. Gives the marker count and the nets.
proc marker_nets {report} {
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set markers 0
  set sources 0
  set nets {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    } elseif {[string match "violation type: *" $line]} {
      incr markers
    } elseif {[string match "srcs: *" $line]} {
      incr sources
      foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
        if {[string match net:* $source]} {
          dict set nets [string range $source 4 end] 1
        }
      }
    } elseif {![string match "bbox = *" $line] && ![string match "congestion information:*" $line]} {
      utl::error FLW 127 "$report: a line that is not a marker's: $line"
    }
  }
  if {$sources != $markers} {
    utl::error FLW 127 "$report: $markers markers and $sources source lines"
  }
  return [list $markers [dict keys $nets]]
}

# Boxes of the router's markers in database units, from their 'bbox =' lines
proc marker_boxes {report dbu} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set boxes {}
  foreach {match x1 y1 x2 y2} [regexp -all -line -inline \
      {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  }
  return $boxes
}

