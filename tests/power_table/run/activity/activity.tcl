set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(d)" {5e+08 0.5}
set "::so::activity(q)" {5e+08 0.5}
set "::so::activity(clkbuf_0_clk.A)" {2e+09 0.5}
set "::so::activity(clkbuf_0_clk.Y)" {2e+09 0.5}
set "::so::activity(u_unit.data_q\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(u_unit.data_q\$_DFF_P_.D)" {5e+08 0.5}
set "::so::activity(u_unit.data_q\$_DFF_P_.QN)" {5e+08 0.5}
set "::so::activity(_1_.A)" {5e+08 0.5}
set "::so::activity(_1_.Y)" {5e+08 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
