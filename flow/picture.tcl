read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# cells, macros, regions and pins; no supply wiring
set options {
  {Nets/Power} false
  {Nets/Ground} false
  {Misc/Instances/Names} true
  {Misc/Regions} true
  {Misc/Scale bar} true
}
set arguments {}
foreach {control value} $options { lappend arguments -display_option [list $control $value] }
save_image -width 800 {*}$arguments $::env(PICTURE_PNG)
