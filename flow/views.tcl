# FORWARDED CLOCK ARCS
# With propagated clocks the model writer leaves out the arc from a clock input to an output
# that carries a clock derived from it, and the next level then finds no way from its master
# clock to the forwarded one. The arc is measured at the port at six loads, without derates,
# since the next level applies its own, and written into the view. Both edges of the
# forwarded clock follow a rising edge of the related clock, as each forwarded clock here
# is a division of clk_core by an even number. Returns the rising delays.
proc forwarded_clock_arc {view_file port clock_name related_pin} {
  set loads {0.5 1 2 5 10 20}
  set fall_edge [expr {[get_property [get_clocks $clock_name] period] / 2.0}]
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set tables {cell_rise {} cell_fall {} rise_transition {} fall_transition {}}
  foreach load $loads {
    set_load $load [get_ports $port]
    with_output_to_variable text [list report_arrival -digits 2 [get_ports $port]]
    set rise_pattern "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)"
    set fall_pattern "\\($clock_name v\\) r \[-:\]+ f (\[-0-9.\]+):(\[-0-9.\]+)"
    if {![regexp $rise_pattern $text -> rise_early rise_late] || ![regexp $fall_pattern $text -> fall_early fall_late]} {
      error "no $clock_name arrival at port $port: $text"
    }
    dict lappend tables cell_rise [format %.2f $rise_late]
    dict lappend tables cell_fall [format %.2f [expr {$fall_late - $fall_edge}]]
    dict lappend tables rise_transition [format %.2f [get_property [get_ports $port] slew_max_rise]]
    dict lappend tables fall_transition [format %.2f [get_property [get_ports $port] slew_max_fall]]
  }

  set template_name forwarded_clock_load
  set arc "      timing() {\n        related_pin : \"$related_pin\";\n        timing_type : rising_edge;\n"
  foreach {table values} $tables {
    append arc "        $table\($template_name\) {\n          index_1(\"[join $loads {, }]\");\n          values(\"[join $values {, }]\");\n        }\n"
  }
  append arc "      }\n"

  set stream [open $view_file]
  set text [read $stream]
  close $stream
  set pin_start [string first "pin(\"$port\") " $text]
  set pin_end [string first "\n    \}" $text $pin_start]
  if {$pin_start < 0 || $pin_end < 0} {
    error "no pin $port in $view_file"
  }
  set text "[string range $text 0 $pin_end]$arc[string range $text [expr {$pin_end + 1}] end]"
  if {[string first "lu_table_template($template_name)" $text] < 0} {
    set template_start [string first "  lu_table_template(" $text]
    if {$template_start < 0} {
      error "no table template in $view_file"
    }
    set template "  lu_table_template($template_name) {\n    variable_1 : total_output_net_capacitance;\n    index_1(\"[join $loads {, }]\");\n  }\n"
    set text "[string range $text 0 [expr {$template_start - 1}]]$template[string range $text $template_start end]"
  }
  set stream [open $view_file w]
  puts -nonewline $stream $text
  close $stream
  return [dict get $tables cell_rise]
}
