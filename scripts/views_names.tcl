# Plain slashes in flat names, as the sign-off extraction writes them
# The tree builder escapes the slash in names that it derives under a kept
# module, and the SPEF copied into the views uses the unescaped form, so the
# netlist of the views must use it too.
set renamed 0
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
    incr renamed
  }
}
puts "views: $renamed names with an escaped slash renamed"
