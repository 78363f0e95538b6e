# Parasitics of a routed database, extracted in a session of their own
#
#   EXTRACT_INPUT=... EXTRACT_SPEF=... openroad -exit flow/extract.tcl
#
# extract_parasitics drops the detailed router's patches from the database
# in memory, so a session that extracts never writes the database: the
# repair (flow/eco.tcl) reads the SPEF instead.
source flow/common.tcl

foreach name {EXTRACT_INPUT EXTRACT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stage_fail "extract.tcl: $name is not set"
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_db $::env(EXTRACT_INPUT)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
if {![file exists $::env(EXTRACT_SPEF)] || [file size $::env(EXTRACT_SPEF)] == 0} {
  stage_fail "extract.tcl: no SPEF written"
}
