# a saved stage with the slow corner's views; STAGE_DB, PLATFORM_DIR and STAGE_VT come from make
set kit $::env(PLATFORM_DIR)
foreach vt $::env(STAGE_VT) {
  foreach library [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_SS_nldm_*] {
    read_liberty $library
  }
}
foreach macro $::env(STAGE_MACROS) {
  read_liberty $kit/lib/NLDM/$macro.lib
}
read_db $::env(STAGE_DB)
