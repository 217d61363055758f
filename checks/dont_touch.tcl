# ----------------------------------------------------------------------------
# dont_touch.tcl : dont_touch marks of a layout database
# ----------------------------------------------------------------------------

set database $::env(CHECK_DB)
set marks    $::env(CHECK_MARKS)
if {![file exists $database]} {
  puts "FAIL dont_touch: missing input $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

set file [open $marks.new w]
puts $file "# dont_touch marks of $database"
set count 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $file "instance [$inst getName]"
    incr count
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $file "net [$net getName]"
    incr count
  }
}
close $file
file rename -force $marks.new $marks
puts "dont_touch: $count marks of [file tail $database] in $marks"
exit 0
