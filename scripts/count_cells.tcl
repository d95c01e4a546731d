#!/usr/bin/env tclsh

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

lassign $argv netlist
set libraries [lrange $argv 1 end]
if {$netlist eq "" || ![llength $libraries]} {
    puts stderr "usage: count_cells.tcl NETLIST LIBERTY.."
    exit 2
}

# library cells
foreach library $libraries {
    set text [read_file $library]
    set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
    set count [expr {[llength $starts] / 2}]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $starts [expr {2 * $index}]] first
        lassign [lindex $starts [expr {2 * $index + 1}]] name_first name_last
        set name [string range $text $name_first $name_last]
        set next [expr {$index + 1 < $count ? [lindex $starts [expr {2 * $index + 2}] 0] - 1 : "end"}]
        set body [string range $text $first $next]
        set area 0.0
        regexp {\marea\s*:\s*([0-9.eE+-]+)} $body -> area
        set area_of($name) $area
        set register_of($name) [regexp {\m(ff|latch|ff_bank|latch_bank)\s*\(} $body]
        set macro_of($name) [regexp {\mis_macro_cell\s*:\s*true} $body]
        if {[regexp {\mmemory\s*\(} $body] || [string match RM_* $name]} { set macro_of($name) 1 }
    }
}

# instances
set units {}
set unknown {}
foreach line [split [read_file $netlist] \n] {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> cell name]} continue
    if {$cell in {module input output inout wire assign}} continue
    if {![info exists area_of($cell)]} {
        dict incr unknown $cell
        continue
    }
    set name [string trimleft $name \\]
    set unit [lindex [split $name .] 0]
    if {![regexp {^u_} $unit] || $unit eq $name} { set unit "(top level)" }
    foreach key {cells registers macros} { if {![dict exists $units $unit $key]} { dict set units $unit $key 0 } }
    if {![dict exists $units $unit area]} { dict set units $unit area 0.0 }
    if {$macro_of($cell)} {
        dict set units $unit macros [expr {[dict get $units $unit macros] + 1}]
    } else {
        dict set units $unit cells [expr {[dict get $units $unit cells] + 1}]
        if {$register_of($cell)} { dict set units $unit registers [expr {[dict get $units $unit registers] + 1}] }
    }
    dict set units $unit area [expr {[dict get $units $unit area] + $area_of($cell)}]
}

if {[dict size $unknown]} {
    puts stderr "cells missing from the libraries: [dict keys $unknown]"
    exit 1
}
if {![dict size $units]} {
    puts stderr "no cell instances found in $netlist"
    exit 1
}

set line_format "%-20s %9s %10s %7s %14s"
puts [format $line_format unit cells registers macros "area (um2)"]
set total [dict create cells 0 registers 0 macros 0 area 0.0]
foreach unit [lsort [dict keys $units]] {
    set figures [dict get $units $unit]
    puts [format $line_format $unit [dict get $figures cells] [dict get $figures registers] \
        [dict get $figures macros] [format %.1f [dict get $figures area]]]
    foreach key {cells registers macros area} {
        dict set total $key [expr {[dict get $total $key] + [dict get $figures $key]}]
    }
}
puts [format $line_format total [dict get $total cells] [dict get $total registers] \
    [dict get $total macros] [format %.1f [dict get $total area]]]
