# cells of one corner, the macros' views, the routed database and its parasitics
set kit $::env(HANDOFF_KIT)
set corner $::env(HANDOFF_CORNER)
set tag [dict get {ss SS tt TT ff FF} $corner]

# the kit has two equal files of the fast RVT SIMPLE library, so one file of each group is read
foreach vt $::env(HANDOFF_VT) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*]] 0]
  }
}
foreach library $::env(HANDOFF_MACRO_LIBS) {
  read_liberty $library
}

read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
