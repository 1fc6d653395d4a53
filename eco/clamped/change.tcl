# CLAMPED and IRQ_CLAMPED_EN in spare cells
#
# Every flop of the top has only an inverted output, so CLAMPED and IRQ_CLAMPED_EN are read as status_n and ctrl_n.
# Roles named in eco/clamped/points.py are nets of release 1.3's top, and the others are the new nets below.
#
#   status  = apb_reset_n & (clamped_0 | clamped_1 | clamped_2 | (status & !(status_write & write_data_7)))
#   ctrl    = ctrl_write ? apb_reset_n & write_data_5 : apb_reset_n & ctrl
#   irq_core takes irq_quiet & !(status & ctrl) in place of irq_quiet, so the old reset term still clears it
#   read data 7 takes read_data_7 | (!status_word_n & status), and read data 5 read_data_5 | (!ctrl_word_n & ctrl).
#   The read terms stand by the word decodes, whose nets already carry many loads, and the OR stands by the read data
#   register's data gate, so the read data path gains one gate and no long wire.

# Cells: name, spare kind, the registers whose logic the cell joins, its inputs, and its output with the net it drives
set clamped_cells {
    status_flop   flop  {u_control.u_reg_file.status\[*}  {D status_next}                                       {QN status_n}
    status_keep_n mux   {u_control.u_reg_file.status\[*}  {A1 status_write A2 write_data_7 B1 status_n B2 status_n} {Y status_keep_n}
    clamped_low   nand2 {u_control.u_reg_file.status\[*}  {A clamped_0_n B clamped_1_n}                           {Y clamped_low}
    clamped_high  nand2 {u_control.u_reg_file.status\[*}  {A clamped_2_n B status_keep_n}                         {Y clamped_high}
    status_next   mux   {u_control.u_reg_file.status\[*}  {A1 apb_reset_n A2 clamped_low B1 apb_reset_n B2 clamped_high} {Y status_next}
    ctrl_flop     flop  {u_control.u_reg_file.ctrl\[*}    {D ctrl_next}                                         {QN ctrl_n}
    ctrl_keep     nor2  {u_control.u_reg_file.ctrl\[*}    {A ctrl_n B apb_reset}                                {Y ctrl_keep}
    ctrl_load     nor2  {u_control.u_reg_file.ctrl\[*}    {A write_data_5_n B apb_reset}                        {Y ctrl_load}
    ctrl_next     mux   {u_control.u_reg_file.ctrl\[*}    {A1 ctrl_write_n A2 ctrl_keep B1 ctrl_write B2 ctrl_load} {Y ctrl_next}
    irq_loud      oai22 {u_control.u_reg_file.irq_core*}  {A1 status_n A2 ctrl_n B1 irq_quiet B2 irq_quiet}     {Y irq_loud}
    irq_quiet     inv   {u_control.u_reg_file.irq_core*}  {A irq_loud}                                          {Y irq_quiet_new}
    read_term_7   nor2  {u_control.u_reg_handshake_core.acknowledge_read_data\[7\]*} {A status_word_n B status_n} {Y read_term_7}
    read_data_7   mux   {u_control.u_reg_handshake_core.acknowledge_read_data\[7\]*} \
        {A1 read_data_7 A2 read_data_7 B1 read_term_7 B2 read_term_7}                                           {Y read_data_7_new}
    read_term_5   nor2  {u_control.u_reg_handshake_core.acknowledge_read_data\[5\]*} {A ctrl_word_n B ctrl_n}   {Y read_term_5}
    read_data_5   mux   {u_control.u_reg_handshake_core.acknowledge_read_data\[5\]*} \
        {A1 read_data_5 A2 read_data_5 B1 read_term_5 B2 read_term_5}                                           {Y read_data_5_new}
}

# Pins of the start that move to a new net: points.py's cut, and the net that takes its pins
set clamped_moves {
    irq_quiet   irq_quiet_new
    read_data_7 read_data_7_new
    read_data_5 read_data_5_new
}

# The RTL register that each new flop implements
set clamped_registers {
    status_flop u_control.u_reg_file.status[7]
    ctrl_flop   u_control.u_reg_file.ctrl[5]
}

# Clock leaves that a new flop may join: those of the register file
set clamped_leaf_registers {u_control.u_reg_file.*}
