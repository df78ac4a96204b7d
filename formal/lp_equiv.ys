# Release 1.5 against release 1.4 at @TOP@, register by register (formal/lp.mk fills in the paths)
#
# Both copies keep the kit's clock gate as a black box, and icg_to_enable moves each flip-flop
# behind one onto the gate's own clock with next state (ENA | SE) ? D : Q. We model the gates
# this way rather than with clk2fflogic so that the registers keep their names and one step
# is one clock cycle. scan_en is tied low in both copies (functional mode).
plugin -i @FORMAL@/lp_icg_enable.py

# Release 1.4
read_slang --no-implicit-memories --blackboxed-module ICGx1_ASAP7_75t_L @GOLD@ @FORMAL@/clock_gate_cell.sv --top @TOP@
hierarchy -top @TOP@
proc
opt_clean
icg_to_enable
cd @TOP@
delete -port scan_en
connect -set scan_en 1'b0
cd ..
opt_clean

# One wire per register, so that each 1.4 swap count can take the name of its 1.5 register
splitnets -driver
@PAIRS@

# Only registers and ports keep their names, so that equiv_make pairs nothing else
rename -hide w:* t:$dff %x:+[Q] w:* %i %d
tee -q -o @WORK@/gold_names.txt select -list @TOP@/w:* @TOP@/w:$* %d
tee -q -o @WORK@/gold_registers.txt select -list @TOP@/t:$dff %x:+[Q] @TOP@/w:* %i
tee -q -o @WORK@/gold_clk.txt select -list @TOP@/w:clk %co1:+[CLK] @TOP@/t:$dff %i %x:+[Q] @TOP@/w:* %i
tee -q -o @WORK@/gold_ring_clk.txt select -list @TOP@/w:ring_clk %co1:+[CLK] @TOP@/t:$dff %i %x:+[Q] @TOP@/w:* %i
rename @TOP@ gold
design -stash gold

# Release 1.5, with its invariants as assumptions
read_slang --no-implicit-memories --blackboxed-module ICGx1_ASAP7_75t_L @GATE@ @FORMAL@/clock_gate_cell.sv @INVARIANTS@ --top @TOP@
hierarchy -top @TOP@
proc
chformal -assert -assert2assume
chformal -lower
opt_clean
icg_to_enable
cd @TOP@
delete -port scan_en
connect -set scan_en 1'b0
cd ..
opt_clean
splitnets -driver
rename -hide w:* t:$dff %x:+[Q] w:* %i %d
tee -q -o @WORK@/gate_names.txt select -list @TOP@/w:* @TOP@/w:$* %d
tee -q -o @WORK@/gate_registers.txt select -list @TOP@/t:$dff %x:+[Q] @TOP@/w:* %i
tee -q -o @WORK@/gate_clk.txt select -list @TOP@/w:clk %co1:+[CLK] @TOP@/t:$dff %i %x:+[Q] @TOP@/w:* %i
tee -q -o @WORK@/gate_ring_clk.txt select -list @TOP@/w:ring_clk %co1:+[CLK] @TOP@/t:$dff %i %x:+[Q] @TOP@/w:* %i
tee -q -o @WORK@/assumptions.txt select -list @TOP@/t:$assume
rename @TOP@ gate
design -stash gate

# Register-matched proof
# equiv_make joins the readers of each pair to one net. equiv_simple then proves each pair's
# next state from the joined nets and the inputs, one cycle deep with every register's output
# free, which is the step of an induction over all pairs at once. Merging the two copies'
# identical logic first keeps these problems small. Flip-flops stay out of the merge, which
# would pair registers by their inputs rather than by name. The invariants are only offered
# to the pairs that the first pass leaves, because each assumption adds its cone to every
# problem that it touches.
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
opt_merge equiv/t:$dff %n
opt_clean
equiv_simple
equiv_simple -set-assumes
tee -o @WORK@/status.txt equiv_status
equiv_status -assert
