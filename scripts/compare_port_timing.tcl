set check $::env(PORT_CHECK)
switch $check {
  setup { set side max }
  hold { set side min }
  default { error "port timing: PORT_CHECK is setup or hold, not $check" }
}

# wrapper around the view
read_liberty $::env(PORT_LIB)
set block [sta::find_liberty_cell svu_top]
if {$block eq "NULL" || $block eq ""} {
  error "port timing: $::env(PORT_LIB) has no cell svu_top"
}
# Openroad links an instance only to a LEF master, so the view's cell gets a bare master with its pins.
set db [ord::get_db]
set master [odb::dbMaster_create [odb::dbLib_create $db wrapper [odb::dbTech_create $db wrapper] /] svu_top]
$master setType BLOCK

set names {}
set declarations {}
set connections {}
set model_ports {}
set ports [$block liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set direction [sta::liberty_port_direction $port]
  if {$direction ni {input output}} continue
  set name [get_name $port]
  set range ""
  if {[$port is_bus]} {
    set bits {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend bits [get_name [$members next]]
    }
    $members finish
    regexp {\[(\d+)\]$} [lindex $bits 0] -> first
    regexp {\[(\d+)\]$} [lindex $bits end] -> last
    set range "\[$first:$last\] "
  } else {
    set bits [list $name]
  }
  foreach bit $bits {
    odb::dbMTerm_create $master $bit [string toupper $direction] SIGNAL
  }
  lappend model_ports {*}$bits
  lappend names $name
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
$ports finish
$master setFrozen

set wrapper_file [file tempfile wrapper_path .v]
puts $wrapper_file "module svu_top_wrapper ([join $names {, }]);"
puts $wrapper_file [join $declarations \n]
puts $wrapper_file "  svu_top block ([join $connections {, }]);"
puts $wrapper_file "endmodule"
close $wrapper_file
read_verilog $wrapper_path
file delete $wrapper_path
link_design svu_top_wrapper

# port budgets of the mode
# The clocks of the mode hang on the block's inner clock gate, which the view hides, so cfg_clk is made
# on the clock port. The view relates every arc to core_clk; the port paths in the block do not cross
# between the two clocks, so their crossings are cut. The clocks are propagated, so that the view adds
# its own clock tree delay to its arcs; with ideal clocks it leaves it out of the output arcs and the
# outputs read the insertion delay too well.
set constraints [file dirname $::env(PORT_SDC)]
set mode_file [open $::env(PORT_SDC)]
set mode_text [read $mode_file]
close $mode_file
foreach {-> name value} [regexp -all -inline -line {^set (\w+) (\S+)$} $mode_text] {
  set $name $value
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -master_clock core_clk \
  -divide_by $cfg_divide -add [get_ports core_clk]
set_propagated_clock [get_clocks {core_clk cfg_clk}]

# The budgets count from the block's mean clock arrival at its registers, which the view does not hold.
# The hand-off step writes it for the view's corner, and the neighbours' registers are clocked then.
set arrival {}
set arrival_file [open $::env(PORT_ARRIVAL)]
foreach {-> clock time} [regexp -all -inline -line {^(\w+) (-?[0-9.]+)$} [read $arrival_file]] {
  dict set arrival $clock $time
}
close $arrival_file
foreach clock {core_clk cfg_clk} {
  if {![dict exists $arrival $clock]} {
    error "port timing: no mean arrival of $clock in $::env(PORT_ARRIVAL)"
  }
}
create_clock -name core_clk_outside -period $core_period
create_clock -name cfg_clk_outside -period [expr {$core_period * $cfg_divide}]
set_clock_latency [dict get $arrival core_clk] [get_clocks core_clk_outside]
set_clock_latency [dict get $arrival cfg_clk] [get_clocks cfg_clk_outside]

# uncertainty and the derates of every cell and net of the mode, applied to the view's arcs as to the
# block's cells at sign-off (the SRAMs' own derates name cells that the view hides)
set clocks_file [open $constraints/svu_clocks.sdc]
foreach line [split [read $clocks_file] \n] {
  if {[string match set_clock_uncertainty* $line] || ([string match set_timing_derate* $line] && ![string match {*\[*} $line])} {
    eval $line
  }
}
close $clocks_file
foreach line [split $mode_text \n] {
  if {[string match set_case_analysis* $line]} {
    eval $line
  }
}
set_false_path -from [get_clocks {core_clk core_clk_outside}] -to [get_clocks {cfg_clk cfg_clk_outside}]
set_false_path -from [get_clocks {cfg_clk cfg_clk_outside}] -to [get_clocks {core_clk core_clk_outside}]

# The view was written without the input driver, so it is left out here too. The port delays name the
# outside clocks in place of sign-off's reference pins.
proc set_driving_cell {args} {}
set ports_file [open $constraints/svu_ports.sdc]
set ports_text [read $ports_file]
close $ports_file
regsub -all -line {^source .*sdc\.tcl$} $ports_text {} ports_text
set outside_count [regsub -all {\[at_mean_arrival (\w+)\]} $ports_text {[list -clock \1_outside]} ports_text]
if {$outside_count != 2} {
  error "port timing: expected two at_mean_arrival calls in svu_ports.sdc, found $outside_count"
}
eval $ports_text

# slack through the view
# The paths of each port are found, since the slack of a pin reads 0 where a case value stops its paths.
set model {}
foreach name $model_ports {
  if {$name eq "core_clk"} continue
  set port [get_ports $name]
  set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths -path_delay $side $through $port -group_path_count 1]
  if {[llength $paths]} {
    dict set model $name [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
  }
}

# sign-off's slack
# Sign-off keeps the worst path of each endpoint. An output port is an endpoint; an input port counts
# only where it starts some endpoint's worst path.
set facts_file [open $::env(PORT_SIGNOFF)]
set directions {}
set lines {}
while {[gets $facts_file line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    port {
      dict set directions [lindex $fields 1] [lindex $fields 2]
    }
    slack {
      lassign $fields - line_side role at_port slack end start
      if {[llength $fields] != 7 || $line_side ni {max min} || ![string is double -strict $slack]} {
        error "port timing: unparsed line in $::env(PORT_SIGNOFF): $line"
      }
      if {$line_side eq $side} {
        lappend lines $at_port $slack $end $start
      }
    }
  }
}
close $facts_file
if {![dict size $directions] || ![llength $lines]} {
  error "port timing: no ports or no $side slacks in $::env(PORT_SIGNOFF)"
}
set signoff {}
foreach {at_port slack end start} $lines {
  set slack [expr {$slack * 1000.0}]
  foreach name [list $end $start] {
    if {$name eq $end && !$at_port} continue
    if {![dict exists $directions $name]} continue
    if {![dict exists $signoff $name] || $slack < [dict get $signoff $name]} {
      dict set signoff $name $slack
    }
  }
}

# both sides
# An input whose paths are nowhere an endpoint's worst has no figure in sign-off's facts. It is listed
# with its slack through the view and left out of the comparison; any other port missing on one side fails.
set missing {}
set unjudged {}
foreach name [dict keys $model] {
  if {[dict exists $signoff $name]} continue
  if {[dict exists $directions $name] && [dict get $directions $name] eq "input"} {
    lappend unjudged [format "%s %.1f" $name [dict get $model $name]]
  } else {
    lappend missing "$name: no $side path in sign-off's facts"
  }
}
foreach name [dict keys $signoff] {
  if {![dict exists $model $name]} { lappend missing "$name: no $check slack through the view" }
}
foreach name [dict keys $directions] {
  if {$name ni $model_ports} { lappend missing "$name: no pin of the view" }
}
foreach name $model_ports {
  if {![dict exists $directions $name]} { lappend missing "$name: no port in sign-off's facts" }
}

# table by group
set groups {disp_ ld_ st_ axi_ cfg_clken l2_in_ l2_out_ mac_op_ mac_res_ chain_ scan_}
set rows {}
set details {}
foreach name [lsort -dictionary [dict keys $model]] {
  if {![dict exists $signoff $name]} continue
  set group other
  foreach prefix $groups {
    if {[string match $prefix* $name]} { set group $prefix; break }
  }
  set view [dict get $model $name]
  set flat [dict get $signoff $name]
  set difference [expr {$view - $flat}]
  lappend details [format "%-22s %-10s %10.1f %10.1f %10.1f" $name $group $view $flat $difference]
  if {![dict exists $rows $group]} {
    dict set rows $group [list 0 $view $flat $difference $name]
  }
  lassign [dict get $rows $group] count worst_view worst_flat largest at
  if {abs($difference) > abs($largest)} { set largest $difference; set at $name }
  dict set rows $group [list [incr count] [expr {min($worst_view, $view)}] [expr {min($worst_flat, $flat)}] $largest $at]
}

set table {}
lappend table "$check slack by port group, ps: [file tail $::env(PORT_LIB)] against [file normalize $::env(PORT_SIGNOFF)]"
lappend table [format "%-10s %6s %10s %10s %11s  %s" group ports view sign-off difference "at port"]
foreach group [concat $groups other] {
  if {![dict exists $rows $group]} continue
  lassign [dict get $rows $group] count worst_view worst_flat largest at
  lappend table [format "%-10s %6d %10.1f %10.1f %11.1f  %s" $group $count $worst_view $worst_flat $largest $at]
}
set untimed [lmap name $model_ports {
  if {[dict exists $model $name] || [dict exists $signoff $name]} continue
  set name
}]
lappend table "ports timed on neither side: [llength $untimed] ([join $untimed { }])"
lappend table "inputs that start no endpoint's worst path at sign-off, not compared: [llength $unjudged]"
lappend table "ports on one side only: [llength $missing]"
puts [join $table \n]

set table_file [open $::env(PORT_TABLE) w]
puts $table_file [join $table \n]
puts $table_file ""
if {[llength $missing]} {
  puts [join [lsort -dictionary $missing] \n]
  puts $table_file [join [lsort -dictionary $missing] \n]
  puts $table_file ""
}
if {[llength $unjudged]} {
  puts $table_file "inputs not compared, with their slack through the view (ps):"
  puts $table_file [join [lsort -dictionary $unjudged] \n]
  puts $table_file ""
}
puts $table_file [format "%-22s %-10s %10s %10s %10s" port group view sign-off difference]
puts $table_file [join $details \n]
puts $table_file ""
close $table_file
if {[llength $missing]} {
  exit 1
}
