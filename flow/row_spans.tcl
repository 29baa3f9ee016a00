# Row spans that cells and blockages hold, keyed by each row's lower edge in dbu, each as
# {x0 x1 holder}; the spare-cell plan and the spares stage read the same map

proc row_spans {block} {
  set rows [$block getRows]
  set bottoms {}
  foreach row $rows {
    lappend bottoms [[$row getBBox] yMin]
  }
  set box [[lindex $rows 0] getBBox]
  set spans [dict create base [tcl::mathfunc::min {*}$bottoms] height [expr {[$box yMax] - [$box yMin]}] taken {}]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    take_span spans [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take_span spans [$box xMin] [$box yMin] [$box xMax] [$box yMax] blockage
  }
  return $spans
}

# a box, on every row that it reaches
proc take_span {spans_name x0 y0 x1 y1 holder} {
  upvar $spans_name spans
  set base [dict get $spans base]
  set height [dict get $spans height]
  set first [expr {max(0, ($y0 - $base) / $height)}]
  for {set bottom [expr {$base + $first * $height}]} {$bottom < $y1} {incr bottom $height} {
    if {$bottom + $height > $y0} {
      dict update spans taken taken {
        dict lappend taken $bottom [list $x0 $x1 $holder]
      }
    }
  }
}

# what holds part of x0 to x1 on the row at bottom, or "" where it is free
proc span_holder {spans bottom x0 x1} {
  set taken [dict get $spans taken]
  if {![dict exists $taken $bottom]} {
    return ""
  }
  foreach span [dict get $taken $bottom] {
    lassign $span a b holder
    if {$x0 < $b && $x1 > $a} {
      return $holder
    }
  }
  return ""
}
