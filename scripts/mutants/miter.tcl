# Gold and mutant units in one miter with shared registers, as AIGER
yosys -import

set root $::env(ROOT)
set sources $::env(SOURCES)
set work $::env(WORK)
set unit $::env(UNIT)
set here $root/scripts/mutants
set files {
    rtl/lane/str_lane_pkg.sv rtl/common/clock_gate.sv rtl/common/sram_sp_512x64.sv
    rtl/lane/str_divider.sv rtl/lane/str_fft.sv rtl/lane/str_fft_butterfly.sv
    rtl/lane/str_fft_energy.sv rtl/lane/str_fft_peak.sv rtl/lane/str_loop_filter.sv
    rtl/lane/str_scheduler.sv rtl/lane/str_twiddle_rom.sv
}

# each side read and flattened, its macros cut out
foreach {side source} [list gold $sources gate $work/gate] {
    design -reset
    read_verilog -lib $here/cells.sv
    set paths {}
    foreach file $files {
        lappend paths $source/$file
    }
    read_slang --top $unit --single-unit --ignore-assertions {*}$paths $here/units.sv
    hierarchy -top $unit
    yosys proc
    flatten
    memory
    opt_clean
    expose -evert t:RM_IHPSG13_1P_512x64_c2_bm_bist
    yosys rename $unit $side
    design -stash $side
}

design -reset
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
dffunmap
opt_clean
write_rtlil $work/miter_gated.il
log [exec python3 $here/ungate.py $work/miter_gated.il $work/miter_ungated.il]

# one clock, reset sampled at its edges
design -reset
read_rtlil $work/miter_ungated.il
async2sync
setundef -zero -init
opt_clean
write_rtlil $work/miter_apart.il
log [exec python3 $here/share.py $work/miter_apart.il $work/miter_shared.il $::env(KEPT)]

# the check reads the internal signals that it names
design -reset
read_rtlil $work/miter_shared.il
set check $here/${unit}_check.sv
set handle [open $check]
foreach {match wire} [regexp -all -inline {\.\\(\S+)} [read $handle]] {
    expose w:$wire
}
close $handle
read_verilog -sv -formal $check
yosys proc
hierarchy -top check
flatten
setundef -undriven -expose
setundef -zero -init
opt -fast
techmap
opt -fast
dffunmap
aigmap
setundef -zero
opt_clean
stat
write_aiger -zinit -miter -map $work/miter.map $work/miter.aig
