# SERIAL mode bit from the spares of groups g02 and g01 (Agassiz-VPERM SERIAL mode bit, Metal-only
# edit). Every net read here exists in release 1.2's routed top; the names are those of that layout.

# NETS OF THE BASE LAYOUT
set data_take _05735_
set data_take_n _05736_
set reset_q _08417_
set reset_q_n _02386_
set mode_hold _08420_
set bvalid_n _02392_
set bresp_error net772
set accept net5184
set busy_n _08701_
set ready_gate _16612_
set ready_gate_count _09642_
set read_take _05759_
set status_mode_address_n _05776_
set read_address_2 net274
set rdata_d_base _08713_

# SPARES
set serial_data_flop spare_g02_01
set serial_flop spare_g02_02
foreach spare {spare_g02_01 spare_g02_02 spare_g02_03 spare_g02_04 spare_g02_05 spare_g02_06 spare_g02_07 spare_g02_09
               spare_g02_10 spare_g02_12 spare_g02_13 spare_g02_14 spare_g02_15 spare_g02_16 spare_g02_17
               spare_g01_03 spare_g01_08 spare_g01_11 spare_g01_14} {
  eco_free_spare $spare
}

# Moves a pin from its tie or old net onto another net
proc eco_move { inst_name pin_name net_name } {
  eco_disconnect $inst_name $pin_name
  eco_connect $inst_name $pin_name $net_name
}

# Drives a new net from a spare's output
proc eco_drive { inst_name pin_name net_name } {
  eco_create_net $net_name
  eco_connect $inst_name $pin_name $net_name
}

set serial_data_q [[[eco::pin $serial_data_flop QN] getNet] getName]
set serial_q [[[eco::pin $serial_flop QN] getNet] getName]

# WRITE DATA BIT 2
# The port reaches the flop through two gates alone and missed hold by 17 ps at FF in shift mode, so
# the group's two buffers and its XOR2 (B left on the tie low) delay it first.
eco_drive spare_g02_15 Y eco_wdata2_delay1
eco_move spare_g02_15 A {s_axi_wdata[2]}

eco_drive spare_g02_10 Y eco_wdata2_delay2
eco_move spare_g02_10 A eco_wdata2_delay1

eco_drive spare_g02_03 Y eco_wdata2_delay3
eco_move spare_g02_03 A eco_wdata2_delay2

eco_drive spare_g02_17 Y eco_wdata2_n
eco_move spare_g02_17 A eco_wdata2_delay3

eco_drive spare_g02_05 Y eco_serial_data_d
eco_move spare_g02_05 A1 $data_take
eco_move spare_g02_05 A2 eco_wdata2_n
eco_move spare_g02_05 B1 $data_take_n
eco_move spare_g02_05 B2 $serial_data_q
eco_move $serial_data_flop D eco_serial_data_d

# SERIAL REGISTER
eco_drive spare_g02_12 Y eco_response_ok
eco_move spare_g02_12 A $bvalid_n
eco_move spare_g02_12 B $bresp_error

eco_drive spare_g02_14 Y eco_response_ok_n
eco_move spare_g02_14 A $bvalid_n
eco_move spare_g02_14 B $bresp_error

eco_drive spare_g02_06 Y eco_serial_next
eco_move spare_g02_06 A1 eco_response_ok_n
eco_move spare_g02_06 A2 $serial_data_q
eco_move spare_g02_06 B1 eco_response_ok
eco_move spare_g02_06 B2 $serial_q

# An AO22 with its B inputs left on the tie low serves as the AND with the reset.
eco_drive spare_g02_07 Y eco_serial_d
eco_move spare_g02_07 A1 $reset_q
eco_move spare_g02_07 A2 eco_serial_next
eco_move $serial_flop D eco_serial_d

eco_drive spare_g02_16 Y eco_serial
eco_move spare_g02_16 A $serial_q

# READY
# The XNOR2 with B left on the tie low inverts !STATUS[1].
eco_drive spare_g02_04 Y eco_busy
eco_move spare_g02_04 A $busy_n

eco_drive spare_g02_09 Y eco_ready_hold_n
eco_move spare_g02_09 A1 $accept
eco_move spare_g02_09 A2 eco_busy
eco_move spare_g02_09 B eco_serial

# The ready register's last gate is an OA211 ((A1 | A2) & B & C). The term joins its C input, whose
# tag-count logic settles long before the accept path on B.
eco_drive spare_g02_13 Y eco_ready_count
eco_move spare_g02_13 A $ready_gate_count
eco_move spare_g02_13 B eco_ready_hold_n
eco_move $ready_gate C eco_ready_count

# MODE READ OF BIT 2
eco_drive spare_g01_14 Y eco_mode_address_n
eco_move spare_g01_14 A $status_mode_address_n
eco_move spare_g01_14 B $read_address_2

eco_drive spare_g01_11 Y eco_serial_read_n
eco_move spare_g01_11 A $read_take
eco_move spare_g01_11 B eco_serial

eco_drive spare_g01_08 Y eco_serial_read
eco_move spare_g01_08 A1 eco_mode_address_n
eco_move spare_g01_08 A2 eco_mode_address_n
eco_move spare_g01_08 B eco_serial_read_n

# The old input is 0 whenever the new term is 1, so the XOR2 serves as the OR.
eco_drive spare_g01_03 Y eco_rdata2_d
eco_move spare_g01_03 A $rdata_d_base
eco_move spare_g01_03 B eco_serial_read
eco_move {u_axi.s_axi_rdata\[2\]$_DFFE_PP_} D eco_rdata2_d

# ROLES
eco_role spare_g02_01 {register u_axi.serial_data (bit 2 of the taken write data)}
eco_role spare_g02_02 {register u_axi.serial (SERIAL)}
eco_role spare_g02_15 {hold delay of s_axi_wdata[2]}
eco_role spare_g02_10 {hold delay of s_axi_wdata[2]}
eco_role spare_g02_03 {hold delay of s_axi_wdata[2]}
eco_role spare_g02_17 {inverter of s_axi_wdata[2]}
eco_role spare_g02_05 {data take mux into serial_data}
eco_role spare_g02_12 {OKAY write response held}
eco_role spare_g02_14 {complement of the OKAY response held}
eco_role spare_g02_06 {load mux of serial}
eco_role spare_g02_07 {AXI reset of serial}
eco_role spare_g02_16 {serial, buffered from its QN}
eco_role spare_g02_04 {STATUS[1] from its complement}
eco_role spare_g02_09 {ready term !(serial & (accept | STATUS[1]))}
eco_role spare_g02_13 {ready term into the uop_ready gate}
eco_role spare_g01_14 {complement of the MODE address decode}
eco_role spare_g01_11 {complement of read taken and serial}
eco_role spare_g01_08 {MODE read of serial}
eco_role spare_g01_03 {s_axi_rdata[2] D}
