# A routed net's wire as a list of the encoder's steps, and the wire built again from it
# The ECO routes only the nets that it changed, in a session of its own, and copies
# their wires back step by step. Tcl has no call that returns a patch's rectangle, so
# patches are read from the wire's raw data (opcode 14 and its three operands).
proc wire_rects {wire} {
  set rects {}
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend rects [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  return $rects
}

# A non-default rule by name and layer
proc rule_name {rule} {
  return [list [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
}

proc wire_ops {net} {
  set wire [$net getWire]
  set rects [wire_rects $wire]
  set ops {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    switch $op {
      0 { lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
      1 { lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
      2 { lappend ops [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      3 { lappend ops [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      4 { lappend ops [list point {*}[$decoder getPoint] [$decoder getJunctionId]] }
      5 { lappend ops [list pointext {*}[$decoder getPoint_ext] [$decoder getJunctionId]] }
      6 { lappend ops [list via [[$decoder getVia] getName] [$decoder getJunctionId]] }
      7 { lappend ops [list techvia [[$decoder getTechVia] getName] [$decoder getJunctionId]] }
      8 { lappend ops [list rect {*}[lindex $rects 0]]
          set rects [lrange $rects 1 end] }
      9 { lappend ops [list iterm [[[$decoder getITerm] getInst] getName] [[[$decoder getITerm] getMTerm] getName]] }
      10 { lappend ops [list bterm [[$decoder getBTerm] getName]] }
      11 { lappend ops [list rule {*}[rule_name [$decoder getRule]]] }
      12 { break }
      default { error "wire of [$net getName]: opcode $op not handled" }
    }
  }
  return $ops
}

proc build_wire {net ops} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  set count [llength $ops]
  for {set at 0} {$at < $count} {incr at} {
    set op [lindex $ops $at]
    set args [lrange $op 1 end]
    set rule ""
    if {[lindex $op 0] in {path junction short vwire}} {
      set next [lindex $ops [expr {$at + 1}]]
      if {[lindex $next 0] eq "rule"} {
        set ndr [$block findNonDefaultRule [lindex $next 1]]
        if {$ndr eq "NULL"} { error "wire of [$net getName]: rule [lindex $next 1] not in the block" }
        set rule [$ndr getLayerRule [$tech findLayer [lindex $next 2]]]
        incr at
      }
    }
    switch [lindex $op 0] {
      path {
        lassign $args layer type
        set layer [$tech findLayer $layer]
        if {$rule ne ""} { $encoder newPath $layer $type $rule } else { $encoder newPath $layer $type }
      }
      junction {
        lassign $args id type
        if {$rule ne ""} { $encoder newPath [dict get $ids $id] $type $rule } else { $encoder newPath [dict get $ids $id] $type }
      }
      short {
        lassign $args id layer type
        $encoder newPathShort [dict get $ids $id] [$tech findLayer $layer] $type
      }
      vwire {
        lassign $args id layer type
        $encoder newPathVirtualWire [dict get $ids $id] [$tech findLayer $layer] $type
      }
      point {
        lassign $args x y id
        dict set ids $id [$encoder addPoint $x $y]
      }
      pointext {
        lassign $args x y ext id
        dict set ids $id [$encoder addPoint $x $y $ext]
      }
      via {
        lassign $args name id
        set via [$block findVia $name]
        if {$via eq "NULL"} { error "wire of [$net getName]: via $name not in the block" }
        dict set ids $id [$encoder addVia $via]
      }
      techvia {
        lassign $args name id
        dict set ids $id [$encoder addTechVia [$tech findVia $name]]
      }
      rect { $encoder addRect {*}$args }
      iterm { $encoder addITerm [[$block findInst [lindex $args 0]] findITerm [lindex $args 1]] }
      bterm { $encoder addBTerm [$block findBTerm [lindex $args 0]] }
      default { error "wire of [$net getName]: op $op not handled" }
    }
  }
  $encoder end
}

# A held net's wire as special wiring, which the router keeps as it is. With a filter,
# only the shapes for which it returns 1 are kept.
proc hold_as_special {net {filter {}}} {
  set wire [$net getWire]
  set rects [wire_rects $wire]
  set swire [odb::dbSWire_create $net ROUTED]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  while {1} {
    set op [$decoder next]
    if {$op == 12} {
      break
    }
    if {$op in {0 1 2 3}} {
      set point {}
    } elseif {$op in {4 5}} {
      if {[llength $point]} {
        set shape [$wire getShape [$decoder getJunctionId]]
        if {$filter eq "" || [{*}$filter [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
      }
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$op in {6 7}} {
      set shape [$wire getShape [$decoder getJunctionId]]
      lassign [$shape getViaXY] x y
      set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
      if {$filter eq "" || [{*}$filter [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        odb::dbSBox_create $swire $via $x $y NONE
      }
      set point [list $x $y]
    } elseif {$op == 8} {
      lassign [lindex $rects 0] dx1 dy1 dx2 dy2
      set rects [lrange $rects 1 end]
      lassign $point x y
      set box [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
      if {$filter eq "" || [{*}$filter {*}$box]} {
        odb::dbSBox_create $swire [$decoder getLayer] {*}$box NONE
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}
