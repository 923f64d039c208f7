# SATURATION OF ERROR_COUNT
# The count holds when its hold term _015522_ is high, which the inverter _052858_ turns into every bit's load
# enable. The new hold term is _015522_ or all ones outside reset and writes. The incrementer's carry chain is
# too slow to give the all-ones test (its bit-30 end arrives near the clock edge), so the test is a tree of its own
# on the bits' flops and inverters, starting from the chain's early end _015491_ (low when count[12:0] are ones).
# The bits of count[31:13] are the flops' QN or the inverters behind them. _015521_ is high outside writes of the
# count, and pin A of _052859_ is on the core's not-in-reset term.
spare_gate count_ones_13_17_n NAND4xp* {A {net _015411_} B {net _015414_} C {net _015419_} D {net _015425_}}
spare_gate count_ones_18_21_n NAND4xp* {A {net _015430_} B {net _015434_} C {net _015438_} D {net _015441_}}
spare_gate count_ones_22_25_n NAND4xp* {A {net _015445_} B {net _015450_} C {net _015454_} D {net _015457_}}
spare_gate count_ones_26_29_n NAND4xp* {A {net _015462_} B {net _015466_} C {net _015469_} D {net _015473_}}
spare_gate count_ones_30_n NAND3xp* {A {net _015477_} B {net _015521_} C {pin _052859_ A}}
spare_gate count_ones_0_16 NOR2xp* {A {net _015491_} B {pin {registers.error_count[16]$_DFFE_PP_} QN}}
spare_gate count_ones_13_21 NOR2xp* {A {gate count_ones_13_17_n} B {gate count_ones_18_21_n}}
spare_gate count_ones_22_29 NOR2xp* {A {gate count_ones_22_25_n} B {gate count_ones_26_29_n}}
spare_gate count_ones_30_31 NOR2xp* {A {gate count_ones_30_n} B {pin {registers.error_count[31]$_DFFE_PP_} QN}}
spare_gate count_saturated_n NAND4xp* {A {gate count_ones_0_16} B {gate count_ones_13_21} C {gate count_ones_22_29} \
    D {gate count_ones_30_31}}
spare_gate count_hold_n INVx* {A {net _015522_}}
spare_gate count_hold NAND2xp* {A {gate count_saturated_n} B {gate count_hold_n}} {{_052858_ A}}

# IDENTIFIER
# Bit 0 loses the address-zero term (_015338_) of its read multiplexer. Bit 1 gains it: read_hold[1] loads one on a
# read of address zero outside reset (_015324_ loads, _015341_ is not-in-reset), and otherwise its old input, whose
# complement is _015349_.
moved_pin _052674_ C {tie}
spare_gate identifier_read_n NAND3xp* {A {net _015324_} B {net _015341_} C {net _015338_}}
spare_gate identifier_bit_1 NAND2xp* {A {gate identifier_read_n} B {net _015349_}} \
    {{{register_port.read_hold[1]$_DFFE_PP_} D}}
