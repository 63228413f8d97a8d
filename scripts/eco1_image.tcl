# Picture of the nets that ECO 1 edited, in a window around their cells. Run
# by "make eco1-image" in the GUI with an offscreen display.

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set names [split [string trim [exec cat $::env(IMAGE_NETS)]] \n]

# window: the edited nets' cells with 3 um around them
set xs {}
set ys {}
foreach name $names {
  foreach pin [[$block findNet $name] getITerms] {
    set box [[$pin getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set area [list \
  [expr {double([tcl::mathfunc::min {*}$xs]) / $dbu - 3}] [expr {double([tcl::mathfunc::min {*}$ys]) / $dbu - 3}] \
  [expr {double([tcl::mathfunc::max {*}$xs]) / $dbu + 3}] [expr {double([tcl::mathfunc::max {*}$ys]) / $dbu + 3}]]

# cell outlines and the edited nets alone
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
foreach name $names {
  select -type Net -name $name -highlight 0
}
save_image -width 900 -area $area $::env(IMAGE_PNG)
exit
