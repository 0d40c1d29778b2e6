set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM

# technology and cells
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set site asap7sc7p5t

# threshold flavours, the first one gives flops and tie cells
set flavours {L R SL}
set flavour_names {L LVT R RVT SL SLVT}

# Liberty views by corner, written out uncompressed under build/lib for Yosys and ABC
set corner_codes {slow SS typical TT fast FF}
set corner_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

proc cell_libraries {corner {chosen {}}} {
  global library_dir flavours flavour_names corner_codes corner_dates
  if {$chosen eq ""} { set chosen $flavours }
  set code [dict get $corner_codes $corner]
  set files {}
  foreach flavour $chosen {
    set vt [dict get $flavour_names $flavour]
    dict for {group date} $corner_dates {
      set name asap7sc7p5t_${group}_${vt}_${code}_nldm_${date}.lib
      if {[file exists $library_dir/$name]} {
        lappend files $library_dir/$name
      } else {
        lappend files $library_dir/$name.gz
      }
    }
  }
  return $files
}

# memories, typical views only
set memory_masters {fakeregfile_128x64 fakeram7_64x256}
set memory_lefs [lmap name $memory_masters { string cat $platform_dir/lef/$name.lef }]
set memory_libs [lmap name $memory_masters { string cat $library_dir/$name.lib }]

# cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, and the scan and clock-gate cells are placed by the flow or the RTL only.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DFFL* DHL* DLL*}

# SLVT may make up at most 32% of the cells. Synthesis maps to LVT and RVT only, which leaves
# SLVT to the repairs on the paths that need it.
set synth_flavours {L R}

set tie_high_cell TIEHIx1_ASAP7_75t_L
set tie_low_cell TIELOx1_ASAP7_75t_L
set buffer_cell BUFx2_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_R
