# ============================================================================
# cone.tcl : ECO 2 gates on the spare kinds
# ============================================================================
# The patched RTL's new logic, mapped by hand onto the kinds that each spare
# cluster holds (inv, nand, nor, aoi, mux and flop). Nets in capitals come
# from the release database by query (layout.tcl); the others are new.
#
#   STATUS bit 4:  D = set | (q & ~(write_status & wdata4))
#                  set = hop_start & hop_index1 & ~|iterations_done[7:3]
#                  (hop_start resets to 1, so its flop holds the complement)
#   IRQ_ENABLE 4:  D = write_irq_enable ? wdata4 : q
#   flag_irq:      D = IRQ_OR | (status_low & irq_enable_low)
#   read_hold[4]:  read value | (read_status & status_low)
#                             | (read_irq_enable & irq_enable_low)

# Registers: name, RTL register, reset
set eco2_flops {
    low_flop    status_low     REGISTER_RESET
    enable_flop irq_enable_low REGISTER_RESET
}

# Gates: name, kind, {pin net ...}, output net or sink
set eco2_gates {
    done_hi     nor  {A DONE7 B DONE6}                    eco2_done_hi
    done_mid    nor  {A DONE5 B DONE4}                    eco2_done_mid
    done_high   nand {A eco2_done_hi B eco2_done_mid}     eco2_done_high
    hop_low     nor  {A DONE3 B HOP_START_N}              eco2_hop_low
    loaded_n    nand {A eco2_hop_low B HOP_INDEX1}        eco2_short_hop_n
    low_set     nor  {A eco2_done_high B eco2_short_hop_n} eco2_low_set
    write_st    inv  {A WRITE_STATUS_N}                   eco2_write_status
    keep        nand {A eco2_write_status B WDATA4}       eco2_keep
    low_next_n  aoi  {A1 LOW_Q A2 eco2_keep B1 eco2_low_set} eco2_low_next_n
    low_next    inv  {A eco2_low_next_n}                  low_flop/D
    enable_next mux  {A0 WDATA4 A1 ENABLE_Q S WRITE_IRQ_ENABLE_N} enable_flop/D
    irq_n       aoi  {A1 LOW_Q A2 ENABLE_Q B1 IRQ_OR}     eco2_irq_n
    irq         inv  {A eco2_irq_n}                       FLAG_IRQ/D
    read_st     nand {A READ_STATUS B LOW_Q}              eco2_read_status_n
    read_en     nand {A READ_IRQ_ENABLE B ENABLE_Q}       eco2_read_enable_n
    read_bit    nand {A eco2_read_status_n B eco2_read_enable_n} eco2_read_bit
    read_value  mux  {A0 READ_VALUE4 A1 eco2_read_bit S eco2_read_bit} READ_SELECT4
}
