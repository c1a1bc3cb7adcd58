# Tie cells of output ports

# Give each output port on a shared tie net a tie cell of its own, and
# return how many were added. The slice's RTL ties its four spare outputs to
# one constant, so its layout joined their pins, and the top's LVS, which
# reads the slice by its pins, found them shorted (signoff-top-2). Each new
# cell starts at the core's edge nearest its port, for the placer to
# legalize.
proc split_port_ties {block} {
  set split 0
  set core [$block getCoreArea]
  foreach net [$block getNets] {
    set bterms [$net getBTerms]
    set driver [$net getFirstOutput]
    if {[llength $bterms] < 2 || $driver eq "NULL"} continue
    set tie [$driver getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} continue
    foreach bterm [lrange $bterms 1 end] {
      set name [string map {[ _ ] _} [$bterm getName]]tie
      set cell [odb::dbInst_create $block [$tie getMaster] ${name}_cell 0 [$tie getModule]]
      set tie_net [odb::dbNet_create $block $name]
      $bterm connect $tie_net
      [$cell findITerm [[$driver getMTerm] getName]] connect $tie_net
      lassign [$bterm getFirstPinLocation] found x y
      set master [$cell getMaster]
      $cell setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
        [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $cell setPlacementStatus PLACED
      incr split
    }
  }
  return $split
}
