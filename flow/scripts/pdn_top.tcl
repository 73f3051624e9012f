# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The top's own cells get rails and M5/M6 straps as a partition does. M7 straps stand at most
# 30 um apart over the partitions and land on their M6 supply pins; M8 and M9 carry the mesh.
# M8 and M9 straps stand 20 um apart, so that no M7 strap carries a lane's current more than
# 10 um, and are 2 um wide, the widest that the layers take: at 40 um and 1.6 um the grid
# from the bumps to the landing points dropped 4.7% by the project's own solve
# (make top-ir), against the top's 1.5%.
# Via pitches on M6-M7 and M8-M9 keep the cuts at the deck's spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 24.0 -offset 6.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 20.0 -offset 10.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 20.0 -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Each partition's M6 supply pins are joined by the M7 straps that cross it.
set partition_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $partition_masters} {
    lappend partition_masters [$master getName]
  }
}
set lane_masters [lsearch -all -inline -not $partition_masters rmc_estimator]
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $lane_masters -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# The estimator has M7 straps of its own, 12 um apart, in place of the core grid's. Fed
# every 24 um, it dropped 1.49% at its register files, against the partition's 1.0%.
define_pdn_grid -name estimator -voltage_domains CORE -macro -cells rmc_estimator -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid estimator -layer M7 -width 0.544 -spacing 0.128 -pitch 12.0 -offset 8.976
add_pdn_connect -grid estimator -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid estimator -layers {M7 M8}
