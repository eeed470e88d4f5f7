# Tables for reStructuredText documents

proc ordinal {number} {
  set words {0 {} 1 first 2 second 3 third 4 fourth 5 fifth 6 sixth 7 seventh 8 eighth}
  if {[dict exists $words $number] && $number > 0} {
    return [dict get $words $number]
  }
  return "${number}th"
}

# Wrap a cell's text at the given width, continuing at the indent
proc wrap_cell {text first indent {width 76}} {
  set lines {}
  set line $first
  set start [string length $first]
  foreach word [split $text " "] {
    if {[string length $line] > $start && [string length $line] + 1 + [string length $word] > $width} {
      lappend lines $line
      set line "$indent$word"
      set start [string length $indent]
    } elseif {[string length $line] > $start} {
      append line " $word"
    } else {
      append line $word
    }
  }
  lappend lines $line
  return [join $lines \n]
}

# Write a list table with one header row
proc list_table {title header rows} {
  set lines [list ".. list-table:: $title" "   :header-rows: 1" ""]
  foreach row [concat [list $header] $rows] {
    if {[llength $row] != [llength $header]} {
      error "a row of table '$title' has [llength $row] cells, not [llength $header]"
    }
    set first 1
    foreach cell $row {
      set lead [expr {$first ? "   * - " : "     - "}]
      set cell [string trim $cell]
      if {$cell eq ""} {
        lappend lines [string trimright $lead]
      } else {
        lappend lines [wrap_cell $cell $lead "       "]
      }
      set first 0
    }
  }
  return [join $lines \n]
}
