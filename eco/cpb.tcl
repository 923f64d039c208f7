# SATURATION OF ERROR_COUNT
# The count keeps its value while _052857_ (no error event, no write of the count, not in reset) is high. Its first
# input, no error event (_015520_), which nothing else reads, becomes no error event or count at all ones, so that
# an error at the maximum leaves the count as it is while a write or a reset still goes through. The incrementer's
# carry chain is too slow to give the all-ones test (its bit-30 end arrives near the clock edge), so the test is a
# tree of its own: the chain's early end _015491_ (low when count[12:0] are all ones) and the QN of the flops of
# count[31:13].
spare_gate count_ones_0_15 NOR4xp* {A {net _015491_} B {pin {registers.error_count[13]$_DFFE_PP_} QN} \
    C {pin {registers.error_count[14]$_DFFE_PP_} QN} D {pin {registers.error_count[15]$_DFFE_PP_} QN}}
spare_gate count_ones_16_19 NOR4xp* {A {pin {registers.error_count[16]$_DFFE_PP_} QN} \
    B {pin {registers.error_count[17]$_DFFE_PP_} QN} C {pin {registers.error_count[18]$_DFFE_PP_} QN} \
    D {pin {registers.error_count[19]$_DFFE_PP_} QN}}
spare_gate count_ones_20_23 NOR4xp* {A {pin {registers.error_count[20]$_DFFE_PP_} QN} \
    B {pin {registers.error_count[21]$_DFFE_PP_} QN} C {pin {registers.error_count[22]$_DFFE_PP_} QN} \
    D {pin {registers.error_count[23]$_DFFE_PP_} QN}}
spare_gate count_ones_24_26 NOR3xp* {A {pin {registers.error_count[24]$_DFFE_PP_} QN} \
    B {pin {registers.error_count[25]$_DFFE_PP_} QN} C {pin {registers.error_count[26]$_DFFE_PP_} QN}}
spare_gate count_ones_27_29 NOR3xp* {A {pin {registers.error_count[27]$_DFFE_PP_} QN} \
    B {pin {registers.error_count[28]$_DFFE_PP_} QN} C {pin {registers.error_count[29]$_DFFE_PP_} QN}}
spare_gate count_ones_30_31 NOR3xp* {A {pin {registers.error_count[30]$_DFFE_PP_} QN} \
    B {pin {registers.error_count[31]$_DFFE_PP_} QN}}
spare_gate count_ones_0_23_n NAND3xp* {A {gate count_ones_0_15} B {gate count_ones_16_19} C {gate count_ones_20_23}}
spare_gate count_ones_24_31_n NAND3xp* {A {gate count_ones_24_26} B {gate count_ones_27_29} C {gate count_ones_30_31}}
spare_gate count_error INVx* {A {net _015520_}}
spare_gate count_no_step OAI21xp* {A1 {gate count_ones_0_23_n} A2 {gate count_ones_24_31_n} B {gate count_error}} \
    {{net _015520_}}

# IDENTIFIER
# Bit 0 loses the address-zero term (_015338_) of its read multiplexer. Bit 1 gains it: read_hold[1] loads one on a
# read of address zero outside reset (_015324_ loads, _015341_ is not-in-reset), and otherwise its old input, whose
# complement is _015349_.
moved_pin _052674_ C {tie}
spare_gate identifier_read_n NAND3xp* {A {net _015324_} B {net _015341_} C {net _015338_}}
spare_gate identifier_bit_1 NAND2xp* {A {gate identifier_read_n} B {net _015349_}} \
    {{{register_port.read_hold[1]$_DFFE_PP_} D}}
