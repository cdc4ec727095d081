# One core cycle of fre_top, twice, with a different I0 valid and I1 valid of merge unit 2 in each
# copy and the core reset asserted
#
# Every flop becomes an input (its output) and an output (its next value), and every SRAM macro an
# input for its read data and outputs for its pins, so the design is one cycle of logic. The two
# copies share every input but these two valid registers. With the synchronised core reset high, no
# next value, SRAM pin or port of fre_top may differ, and with it low each valid alone must make a
# difference.

read_verilog -lib formal/sram_box.v
read_slang --top fre_top formal/icg_cell.sv rtl/fre_icg.sv rtl/fre_sync.sv rtl/fre_rst_sync.sv rtl/fre_tpram.sv rtl/fre_secded_enc.sv rtl/fre_secded_dec.sv rtl/fre_h3.sv rtl/fre_salt.sv rtl/fre_filter.sv rtl/fre_merge.sv rtl/fre_ingress.sv rtl/fre_peel_lane.sv rtl/fre_peel.sv rtl/fre_export.sv rtl/fre_regs.sv rtl/fre_cdc.sv rtl/fre_ring.sv rtl/fre_top.sv
hierarchy -top fre_top
proc
flatten
memory -nomap
memory_map
opt_clean
dffunmap

# Flops and macros to ports. The purge leaves each net one name, so each flop gets one input.
opt_clean -purge
autoname
setattr -unset keep
setattr -mod -unset keep
expose -evert-dff fre_top/t:$dff
expose -evert fre_top/t:fakeregfile_128x64
opt_clean
select -assert-none fre_top/t:$dff fre_top/t:$ff fre_top/t:fakeregfile_128x64
select -assert-min 2 fre_top/w:i0_valid.q %co1
select -assert-min 2 fre_top/w:u_merge2.i1_valid_q.q %co1
select -assert-min 2 fre_top/w:core_rst.q %co1

# valids of their own in the second copy
rename fre_top gold
copy gold gate
cd gate
rename i0_valid.q i0_valid_other
add -input i0_valid.q 1
rename u_merge2.i1_valid_q.q merge_valid_other
add -input u_merge2.i1_valid_q.q 1
cd gold
add -input i0_valid_other 1
add -input merge_valid_other 1
cd

miter -equiv -flatten -ignore_gold_x gold gate miter
hierarchy -top miter
opt -fast -full

sat -verify -prove trigger 0 -set in_core_rst.q 1 -set-def-inputs miter
sat -falsify -prove trigger 0 -set in_core_rst.q 0 -set in_u_merge2.i1_valid_q.q 0 -set in_merge_valid_other 0 -set-def-inputs miter
sat -falsify -prove trigger 0 -set in_core_rst.q 0 -set in_i0_valid.q 0 -set in_i0_valid_other 0 -set-def-inputs miter
