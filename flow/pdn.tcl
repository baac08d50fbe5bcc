# Power grid: M1/M2 rails, M5/M6 straps over cells and macros, M8/M9 mesh.
# M9 straps are the block's VDD and VSS pins.
proc build_power_grid {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE -pins M9

  # Rails
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_connect -grid core -layers {M1 M2}

  # M5 straps sit midway between reserved M7 tracks (0.016 + 0.256 k from the
  # die's west edge), so every stack up to M8 lands between them. Both nets
  # repeat every 21 reserved-track pitches.
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.136 -pitch 5.376 -offset 0.228
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # M8 carries a VSS and a VDD strap in every gap between M6 pairs, so the
  # M5 to M8 stacks cross no M6 strap of the other net. M9 alternates every
  # 2.688 um, so no point of M8 is more than 2.7 um from a pin of its net.
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.105
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.088 -pitch 5.376 -offset 4.0

  # pdngen packs V6 cuts 34 nm apart and V8 cuts too close for the deck, so
  # both connections get an explicit cut pitch. A full stack under a 1.6 um
  # M8 strap gets an M6 pad 1.5 um tall (the deck allows 640 nm), and its V7
  # array has a row more than its V6 array, so the end V7 cuts lack M7
  # enclosure. Six rows give a 0.444 um pad and equal arrays, also where an
  # M5 strap ends under the M8 strap.
  add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  # Literal tables
  # A table draws 8 mW at SS on the workload through M4 rails 96 nm wide,
  # and the thin M5 straps that gather it set most of the drop. Each table
  # has a grid of its own, a strap every 0.512 um alternating between the
  # nets (two reserved-track pitches), midway between reserved M7 tracks
  # wherever the table stands, and stacked up to every M8 strap it crosses.
  set reserved_pitch 0.256
  set reserved_mid 0.144
  set index 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    set xmin [expr {double([[$inst getBBox] xMin]) / $::dbu}]
    set offset [expr {fmod($reserved_mid - $xmin, $reserved_pitch)}]
    while {$offset < 0.3} {
      set offset [expr {$offset + $reserved_pitch}]
    }
    set grid table_$index
    # pdngen takes instance names as regular expressions, so each escaped
    # bracket of the name goes in as two any-character dots
    set pattern ^[string map [list "\\\[" .. "\\\]" ..] [$inst getName]]\$
    define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [list $pattern] \
      -halo {2.0 2.0 2.0 2.0}
    add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.392 -pitch 1.024 -offset $offset
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
    incr index
  }

  # Other macros have their rails on M4 and take the M5 straps that cross them
  define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default
  add_pdn_connect -grid macros -layers {M4 M5}

  pdngen
  global_connect
}
