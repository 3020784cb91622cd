source flow/common/libraries.tcl
set out_dir $::env(STAGE_DIR)

read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# M8 and M9 have no resistance in the platform, which stops the drop analysis, so they take the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

# POWER
# The top's own cells take a uniform switching activity. The slices and spine macros have no power
# in their views, so each gets its estimate as a fixed power.
set_power_activity -global -activity $::env(IR_ACTIVITY)
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "scu_slice"} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(SLICE_POWER_MW) * 1e-3}]
    } elseif {$master in {fakeram7_64x28 fakeregfile_32x46}} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.8e-3
    }
}
report_power > $out_dir/power.rpt

# DROP FROM THE BUMPS
set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net VDD -vsrc $::env(VDD_SOURCES) -voltage_file $out_dir/VDD.voltage.csv
analyze_power_grid -net VSS -vsrc $::env(VSS_SOURCES) -voltage_file $out_dir/VSS.voltage.csv
