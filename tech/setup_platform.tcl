# Seven-layer copy of the installed ASAP7 platform
#
#   tclsh tech/setup_platform.tcl SOURCE_PLATFORM TARGET_PLATFORM
#
# The copy drops M8 and M9 with their vias V7 and V8, and also V9 and the Pad
# layer, which stand on M9 alone. Everything else is copied as shipped, so the
# cells, Liberty, GDS and the DRC and LVS rules stay as they are.

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh setup_platform.tcl SOURCE_PLATFORM TARGET_PLATFORM"
  exit 2
}
lassign $argv source_dir target_dir

set top_metal M7
set removed_layers {V7 M8 V8 M9 V9 Pad}
set removed_gds_layers {75 80 85 90 95}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc names_removed_layer {text} {
  foreach layer $::removed_layers {
    if {[regexp "(^|\[^A-Za-z0-9_\])${layer}(\[^A-Za-z0-9_\]|$)" $text]} {
      return 1
    }
  }
  return 0
}

# Keep lines that name no removed layer
proc drop_lines {path} {
  set kept {}
  set dropped 0
  foreach line [split [read_text $path] "\n"] {
    if {[names_removed_layer $line]} {
      incr dropped
    } else {
      lappend kept $line
    }
  }
  write_text $path [join $kept "\n"]
  puts "  [file tail $path]: $dropped lines removed"
}

# Fresh copy
if {![file isdirectory $source_dir]} {
  puts stderr "no platform at $source_dir"
  exit 1
}
file delete -force $target_dir
file mkdir [file dirname $target_dir]
file copy $source_dir $target_dir
puts "copied $source_dir to $target_dir"

# Technology LEF
# Whole LAYER, VIA and VIARULE blocks go when they are, or contain, a removed
# layer. Blocks start in the first column and end with "END name".
set tech_lef [lindex [glob $target_dir/lef/asap7_tech_*.lef] 0]
set kept {}
set block {}
set block_name {}
set dropped_blocks {}
set after_drop 0
foreach line [split [read_text $tech_lef] "\n"] {
  if {$after_drop && [string trim $line] eq ""} {
    continue
  }
  set after_drop 0
  if {$block_name eq "" && [regexp {^(LAYER|VIA|VIARULE) +(\S+)} $line -> kind name]} {
    set block_name $name
    set block [list $line]
    continue
  }
  if {$block_name ne ""} {
    lappend block $line
    if {[regexp "^END +$block_name\\s*$" $line]} {
      set body [join $block "\n"]
      if {[lsearch -exact $removed_layers $block_name] >= 0
          || [regexp -line "^\\s*LAYER +([join $removed_layers |]) *;" $body]} {
        lappend dropped_blocks $block_name
        set after_drop 1
      } else {
        lappend kept {*}$block
      }
      set block_name {}
    }
    continue
  }
  lappend kept $line
}
write_text $tech_lef [join $kept "\n"]
puts "  [file tail $tech_lef]: removed $dropped_blocks"

# Routing tracks, layer RC and the OpenLane set-up
drop_lines $target_dir/openRoad/make_tracks.tcl
drop_lines $target_dir/setRC.tcl

# An OpenLane list whose last entries went now ends on a line with ",\":
# close its quote there.
set openlane_config $target_dir/openlane/config.tcl
drop_lines $openlane_config
set text [read_text $openlane_config]
regsub -all {,\\\n\n} $text "\"\n\n" text
write_text $openlane_config $text

# Extraction rules
# Sections run from one "Metal" line to the next. A section goes when its own
# layer, or the layer above it that it couples to, is a removed one.
set rules_file $target_dir/rcx_patterns.rules
set top_level [string range $top_metal 1 end]
set kept {}
set section {}
set keep_section 1
foreach line [split [read_text $rules_file] "\n"] {
  if {[regexp {^(Metal|END DensityModel)} $line]} {
    if {$keep_section} {
      lappend kept {*}$section
    }
    set section {}
    set keep_section 1
    if {[regexp {^Metal ([0-9]+)} $line -> level] && $level > $top_level} {
      set keep_section 0
    }
    if {[regexp {^Metal .*UNDER ([0-9]+)} $line -> above] && $above > $top_level} {
      set keep_section 0
    }
  }
  regsub {^LayerCount [0-9]+} $line "LayerCount $top_level" line
  lappend section $line
}
if {$keep_section} {
  lappend kept {*}$section
}
write_text $rules_file [join $kept "\n"]
puts "  [file tail $rules_file]: layers above $top_metal removed"

# KLayout technology
# The LEF/DEF layer map, the connectivity, the symbols and the layer views lose
# the removed layers, as no DEF made with the copy can hold them.
set lyt [lindex [glob $target_dir/KLayout/*.lyt] 0]
set text [read_text $lyt]
foreach layer $removed_layers {
  regsub -all "'${layer}(\\.\[A-Z\]+)? : \[0-9\]+/\[0-9\]+';?" $text "" text
}
write_text $lyt $text
drop_lines $lyt

set lyp [lindex [glob $target_dir/KLayout/*.lyp] 0]
set kept {}
set block {}
set in_block 0
set dropped 0
foreach line [split [read_text $lyp] "\n"] {
  if {[regexp {^ <properties>} $line]} {
    set in_block 1
    set block [list $line]
    continue
  }
  if {$in_block} {
    lappend block $line
    if {[regexp {^ </properties>} $line]} {
      set in_block 0
      set body [join $block "\n"]
      if {[regexp {<source>([0-9]+)/} $body -> gds_layer]
          && [lsearch -exact $removed_gds_layers $gds_layer] >= 0} {
        incr dropped
      } else {
        lappend kept {*}$block
      }
    }
    continue
  }
  lappend kept $line
}
write_text $lyp [join $kept "\n"]
puts "  [file tail $lyp]: $dropped layer views removed"

# Flow settings
# The shipped default is already M7. We make it binding, since nothing above
# M7 exists in the copy.
set config_mk $target_dir/config.mk
set text [read_text $config_mk]
if {![regsub -line {^export MAX_ROUTING_LAYER +\?= *M[0-9]+} $text \
        "export MAX_ROUTING_LAYER       = $top_metal" text]} {
  puts stderr "config.mk: no MAX_ROUTING_LAYER line"
  exit 1
}
write_text $config_mk $text
puts "  config.mk: MAX_ROUTING_LAYER = $top_metal"
