set kit $::env(PDK_ROOT)/sky130A/libs.ref

# DESIGN
# One corner a session, because with several corners loaded a clock's latency mixes them and
# the fast view gets the slow clock-to-output.
read_db $::env(DB)
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$::env(CORNER).lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

set ::clock_tree_built 1
source $::env(SDC)
read_spef $::env(SPEF)

# TIMING VIEW
# write_timing_model puts a clock's source latency into its arcs, and it leaves the SDC's
# derates out of them (integration notes, SRAM view and derates).
set_clock_latency -source 0 [all_clocks]

set cell [current_design]
write_timing_model -library_name ${cell}_$::env(MODE)_$::env(CORNER) -cell_name $cell $::env(LIBERTY)
puts "timing_model: wrote $::env(LIBERTY)"
