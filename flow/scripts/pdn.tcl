# Power grid: M1 and M2 rails, M6 straps across, M7 straps up and down
#
# Track share of a strap pair is 2 x (width + spacing) / strap pitch.
#   M7: 2 x (0.288 + 0.072) / 7.68 = 9.4 %  (0.072 is the wide-wire spacing)
#   M6: 2 x (0.032 + 0.032) / 2.16 = 5.9 %
# The M7 pitch is held under the regfile width (8.36 um) less one strap, so
# every macro has a VDD and a VSS strap across its M4 supply pins.
#
# The M6 straps run along the rails, and pdngen cannot connect a rail that a
# strap covers, so each M6 strap is one track wide and sits on a row centre,
# clear of both rails. Rows are 0.27 um, so 2.16 um is eight rows.

# Supply nets
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Core grid, fed from the chip grid over the M7 straps
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M7}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M6} -width {0.032} -spacing {1.048} -pitch {2.16} -offset {0.675}
add_pdn_stripe -grid {core} -layer {M7} -width {0.288} -spacing {3.552} -pitch {7.68} -offset {1.92}

# The rails run parallel to M6, so they reach the straps through stacks to M7.
# V6 cuts need 45 nm spacing, which the default array breaks.
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M7}
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078 0.078}

# Macros: M4 supply pins up to the M7 straps that cross them. The banks abut,
# and a halo on their grids would drop the stacks near each shared edge. The
# rows are cut 2 um around them already.
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro \
  -cells {fakeregfile_128x64 fakeram_256x64} -halo {0 0 0 0}
add_pdn_connect -grid {macros} -layers {M4 M7} -cut_pitch {0.078 0.078}

# A one-track M6 strap covers its V6 cuts exactly, so a cut needs M6 beyond
# it along the strap. pdngen trims each strap back to its last cut, which
# left that cut bare at every strap end (V6.M6.EN.1 at sign-off, run T8).
# The flow calls pdngen itself after this script, so the trim is switched
# off here.
if {[info procs pdngen_with_trim] eq ""} {
  rename pdngen pdngen_with_trim
  proc pdngen {args} {
    pdngen_with_trim -skip_trim {*}$args
  }
}
