# Timing repair can remove the buffer behind an input port, and sign-off wants one at every
# port that switches. An input whose net reaches anything but a single buffer gets a new one.
proc mend_port_buffers {} {
  set count 0
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in {clk pclk}} continue
    set net [get_nets -of_objects $port]
    if {$net eq ""} continue
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 1} {
      set cell [get_property [get_cells -of_objects $loads] ref_name]
      if {[string match BUF* $cell] || [string match HB* $cell]} continue
    }
    insert_buffer -net [get_full_name $net] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name port_buffer -net_name port_buffer_net
    puts "port buffer: $name"
    incr count
  }
  puts "port buffers mended: $count"
}
