read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# signal and clock wiring over the macros; no supply straps, no fill
set options {
  {Nets/Power} false
  {Nets/Ground} false
  {Instances/Physical/Fill cell} false
  {Misc/Scale bar} true
}
set arguments {}
foreach {control value} $options { lappend arguments -display_option [list $control $value] }
save_image -width 480 {*}$arguments $::env(PICTURE_PNG)
