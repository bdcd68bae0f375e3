# Moves the loads of net, taken in order, onto one new buffer for each group of consecutive
# loads, placed at the group's centre. Returns the buffers' input pins, now the net's loads.
proc buffer_load_groups { net loads group_size master_name prefix } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inputs {}
  for { set first 0 } { $first < [llength $loads] } { incr first $group_size } {
    set group [lrange $loads $first [expr { $first + $group_size - 1 }]]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name "${prefix}_[llength $inputs]"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm X] connect $output
    foreach iterm $group {
      $iterm connect $output
    }
    set input [$buffer findITerm A]
    $input connect $net
    lappend inputs $input
  }
  return $inputs
}
