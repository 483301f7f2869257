lassign $argv top out_dir sdc_file blackboxes
set sources [lrange $argv 4 end]
file mkdir $out_dir
set_thread_count 4

# LIBRARIES
# Every flavour at the slow corner; the macro comes last, since the first file sets the units.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeregfile_64x64.lib

# DON'T USE
# The platform's list, and DFFHQx4, which has no scan twin for the swap after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# RTL
read_rtl -top $top {*}$sources
foreach module $blackboxes {
    read_rtl -blackbox $module
}

# SETTINGS
# Registers keep their names and polarity, and constant or equal ones stay, so that the layout can be
# compared with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SLVT twins count a tenth larger to hold them well under a third of the cells, and paths get 5% on top of
# the constraints' derate for what placement loses.
set_layout_estimate -figures {leak_price 0.1 derate 0.05}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file
set_dont_touch [get_cells -quiet -hierarchical *u_icg]

# Port budgets count from the registers' mean clock arrival, so the tree's depth must not count at the ports.
set_clock_latency 0 [all_clocks]

# SYNTHESIS
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt

# SLVT SHARE
set cells 0
set slvt_cells 0
set usage [open $out_dir/cells.txt]
foreach line [split [read $usage] \n] {
    if {[regexp {^\s+(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(\w+)$} $line -> count flavour]} {
        incr cells $count
        if {$flavour eq "SL"} {
            incr slvt_cells $count
        }
    }
}
close $usage
puts "SLVT share: $slvt_cells of $cells cells ([format %.1f [expr {100.0 * $slvt_cells / max($cells, 1)}]]%)"

write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
