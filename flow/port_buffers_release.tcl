# PORT BUFFERS
# Releases the port buffers that flow/port_buffers.tcl held through the repair after placement. A
# held buffer that is gone stops the stage.
foreach name $::rim_held_port_buffers {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "port buffers: $name was held and is gone after the repair"
  }
  $inst setDoNotTouch 0
}
puts "port buffers: [llength $::rim_held_port_buffers] released after the repair"
