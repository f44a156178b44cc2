# Net names of the routed top apart from its instance names, ahead of extraction for the ECO
source flow/common/session.tcl
source flow/tsq_top/settings.tcl

start_top_session slow
load_checkpoint 5_route
set block [ord::get_db_block]

# The clock scripts name each added buffer's output net after the buffer, and a parasitics file cannot
# tell such a net from the instance, so its parasitics would be lost. The finishing stage renames them
# too late for the ECO's extraction, and it finds none left to rename after this.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {![$net rename ${name}_net]} {
      error "net $name cannot be renamed to ${name}_net"
    }
    incr renamed
  }
}
puts "names: $renamed nets renamed apart from their drivers"

save_checkpoint 5_1_named
