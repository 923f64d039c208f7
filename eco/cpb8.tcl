# SATURATION OF ERROR_COUNT
# The count keeps its value while no error event (_016824_), no write of the count and not-in-reset are all high,
# which an AND3 of the timing repair forms, and bit 30 takes no error event straight into its input multiplexer.
# Every reader of _016824_ is of the count, and each takes no error event or count at all ones instead, so that an
# error at the maximum leaves the count as it is while a write or a reset still goes through. The incrementer's
# carry chain is too slow to give the all-ones test, so the test is a tree of its own: the chain's early end
# _016847_ (low when count[12:0] are all ones) and the QN of the flops of count[31:13].
spare_gate count_ones_0_15 NOR4xp* {A {net _016847_} B {pin {u_cpb.registers.error_count[13]$_DFFE_PP_} QN} \
    C {pin {u_cpb.registers.error_count[14]$_DFFE_PP_} QN} D {pin {u_cpb.registers.error_count[15]$_DFFE_PP_} QN}}
spare_gate count_ones_16_19 NOR4xp* {A {pin {u_cpb.registers.error_count[16]$_DFFE_PP_} QN} \
    B {pin {u_cpb.registers.error_count[17]$_DFFE_PP_} QN} C {pin {u_cpb.registers.error_count[18]$_DFFE_PP_} QN} \
    D {pin {u_cpb.registers.error_count[19]$_DFFE_PP_} QN}}
spare_gate count_ones_20_23 NOR4xp* {A {pin {u_cpb.registers.error_count[20]$_DFFE_PP_} QN} \
    B {pin {u_cpb.registers.error_count[21]$_DFFE_PP_} QN} C {pin {u_cpb.registers.error_count[22]$_DFFE_PP_} QN} \
    D {pin {u_cpb.registers.error_count[23]$_DFFE_PP_} QN}}
spare_gate count_ones_24_26 NOR3xp* {A {pin {u_cpb.registers.error_count[24]$_DFFE_PP_} QN} \
    B {pin {u_cpb.registers.error_count[25]$_DFFE_PP_} QN} C {pin {u_cpb.registers.error_count[26]$_DFFE_PP_} QN}}
spare_gate count_ones_27_29 NOR3xp* {A {pin {u_cpb.registers.error_count[27]$_DFFE_PP_} QN} \
    B {pin {u_cpb.registers.error_count[28]$_DFFE_PP_} QN} C {pin {u_cpb.registers.error_count[29]$_DFFE_PP_} QN}}
spare_gate count_ones_30_31 NOR3xp* {A {pin {u_cpb.registers.error_count[30]$_DFFE_PP_} QN} \
    B {pin {u_cpb.registers.error_count[31]$_DFFE_PP_} QN}}
spare_gate count_ones_0_23_n NAND3xp* {A {gate count_ones_0_15} B {gate count_ones_16_19} C {gate count_ones_20_23}}
spare_gate count_ones_24_31_n NAND3xp* {A {gate count_ones_24_26} B {gate count_ones_27_29} C {gate count_ones_30_31}}
spare_gate count_error INVx* {A {net _016824_}}
spare_gate count_no_step OAI21xp* {A1 {gate count_ones_0_23_n} A2 {gate count_ones_24_31_n} B {gate count_error}} \
    {{net _016824_}}

# IDENTIFIER
# The address-zero term of bit 0 is the B product of _070651_ (_016778_ and the QN of address bits 0 and 1), which
# loses its first input. Bit 1 gains the term: read_hold[1] loads one on a read of address zero outside reset
# (_058705_ loads, _016776_ is not-in-reset, _016659_ and _016660_ are address bits 0 and 1), and otherwise its old
# input, whose complement is _058707_.
moved_pin _070651_ B1 {tie}
spare_gate address_low_zero NOR2xp* {A {net _016659_} B {net _016660_}}
spare_gate identifier_read_n NAND4xp* {A {net _058705_} B {net _016776_} C {net _016778_} D {gate address_low_zero}}
spare_gate identifier_bit_1 NAND2xp* {A {gate identifier_read_n} B {net _058707_}} \
    {{{u_cpb.register_port.read_hold[1]$_DFFE_PP_} D}}
