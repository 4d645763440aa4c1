# gtpu_top power grid
#
# The partitions own M1 to M6 and bring their supplies out as M6 straps. The top's own
# rows get rails, M5 and M6 straps in the channels and strips, and M7 straps run over
# the whole die, joined to the partitions' M6 straps where they cross them. The chip's
# M8 straps land on our M7 straps.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid, and the M7 straps that the chip feeds
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 carries every partition's current from the chip's M8 to its M6 straps. With 45 mW a
# lane and 25 mW in the parser, straps of 0.544 um every 10.8 um dropped 2.7% (VDD) and 3.1%
# (VSS) against the top's 2%, and every 5.4 um 2.3%. Straps of 1.088 um every 5.4 um, VDD and
# VSS evenly between, dropped 2.0%, which includes the partitions' own M6. But the deck
# allows M7 at most 0.64 um wide (M7.W.2, 159 markers in top-route-1), so the same metal
# now runs as straps of 0.544 um every 2.7 um.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default M6-M7 via arrays put cuts 34 nm apart against the deck's 45 nm
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# partitions: their M6 straps meet our M7 straps
define_pdn_grid -name partitions -macro -cells {gtpu_parser gtpu_lane} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
