# Layout picture of a placed or routed design, from its DEF:
#   PLATFORM_DIR=... DEF=... IMAGE=... QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_64x256.lef} {
  read_lef $::env(PLATFORM_DIR)/lef/$lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Fill, decap and tap cells belong to no unit and would cover the routed
# design, so this scratch copy drops them.
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

# The netlist is flat, and highlights need the interactive GUI. So each unit
# gets a module of its own here, and the module view colours it.
set units {u_ingest u_regs u_wstore u_apply u_out}
foreach lane {0 1 2 3} {
  lappend units "g_lane\\\[$lane\\\]"
}
foreach unit $units {
  set module($unit) [odb::dbModule_create $block [string map {\\ {} [ _ ] {}} $unit]]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach unit $units {
    if {[string first $unit $name] == 0} {
      $module($unit) addInst $inst
      break
    }
  }
}

# Cells and macros only, no wires
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] == "ROUTING" || [$layer getType] == "CUT"} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
lappend options -display_option [list "Misc/Module view" true]

save_image -width 560 {*}$options $::env(IMAGE)
