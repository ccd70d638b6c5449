# The hand-off abstract and timing models read back as the top level reads
# them: the abstract on the seven-layer platform copy's technology LEF

read_lef $env(VIEWS_TECH_LEF)
read_lef $env(VIEWS_LEF)
set master [[ord::get_db] findMaster aragats_sdm]
if {$master == "NULL"} {
  utl::error FLW 941 "The abstract holds no macro aragats_sdm."
}
set pins [llength [$master getMTerms]]
utl::info FLW 942 [format "Abstract: %s, %.3f x %.3f um, %d pins, on the technology of %s." \
  [$master getName] [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
  $pins [file tail $env(VIEWS_TECH_LEF)]]

define_corners slow fast
foreach corner {slow fast} model $env(VIEWS_TIMING_MODELS) {
  read_liberty -corner $corner $model
  set cell [get_lib_cells -quiet aragats_sdm_$corner/aragats_sdm]
  if {[llength $cell] == 0} {
    utl::error FLW 943 "$model holds no cell aragats_sdm."
  }
  utl::info FLW 944 "Timing model $model: cell aragats_sdm with [llength [get_lib_pins -of_objects $cell]] pins."
}
