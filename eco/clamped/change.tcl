# CLAMPED and IRQ_CLAMPED_EN in spare cells
#
# Every flop of the top has only an inverted output, so CLAMPED and IRQ_CLAMPED_EN are read as status_n and ctrl_n.
# Roles named in eco/clamped/points.py are nets of release 1.3's top, and the others are the new nets below.
#
#   status  = apb_reset_n & (clamped_0 | clamped_1 | clamped_2 | (status & !(status_write & write_data_7)))
#   ctrl    = ctrl_write ? apb_reset_n & write_data_5 : apb_reset_n & ctrl
#   irq_core takes irq_quiet & !(status & ctrl) in place of irq_quiet, so the old reset term still clears it
#   read data 7 takes read_data_7 | (!status_word_n & status), and read data 5 read_data_5 | (!ctrl_word_n & ctrl)
#
# The cells that the word decodes, the write selects and the read data reach come first, so they take the group by
# the register file. The read data's OR stands by the data multiplexer and a spare buffer drives the existing wire to
# the acknowledge register, as the multiplexer's own gate did. The cells that read only registers and the reset come
# last and may stand farther away.

# Cells: name, spare kind, the registers whose logic the cell joins, its inputs, and its output with the net it drives
set clamped_cells {
    status_flop   flop  {u_control.u_reg_file.status\[*}  {D status_next}                                       {QN status_n}
    ctrl_flop     flop  {u_control.u_reg_file.ctrl\[*}    {D ctrl_next}                                         {QN ctrl_n}
    status_keep_n mux   {u_control.u_reg_file.status\[*}  {A1 status_write A2 write_data_7 B1 status_n B2 status_n} {Y status_keep_n}
    clamped_high  nand2 {u_control.u_reg_file.status\[*}  {A clamped_2_n B status_keep_n}                         {Y clamped_high}
    status_next   mux   {u_control.u_reg_file.status\[*}  {A1 apb_reset_n A2 clamped_low B1 apb_reset_n B2 clamped_high} {Y status_next}
    ctrl_next_n   aoi22 {u_control.u_reg_file.ctrl\[*}    {A1 ctrl_write_n A2 ctrl_keep B1 ctrl_write B2 ctrl_load} {Y ctrl_next_n}
    ctrl_next     inv   {u_control.u_reg_file.ctrl\[*}    {A ctrl_next_n}                                       {Y ctrl_next}
    read_or_7     oai22 {u_control.u_reg_file.status\[*} \
        {A1 read_data_7_n A2 read_data_7_n B1 status_word_n B2 status_n}                                        {Y read_or_7}
    read_drive_7  buf   {u_control.u_reg_file.status\[*}  {A read_or_7}                                           {Y read_data_7_new}
    read_term_5   nor2  {u_control.u_reg_file.ctrl\[*}    {A ctrl_word_n B ctrl_n}                              {Y read_term_5}
    read_nor_5    nor2  {u_control.u_reg_file.ctrl\[*}    {A read_data_5 B read_term_5}                         {Y read_nor_5}
    read_or_5     inv   {u_control.u_reg_file.ctrl\[*}    {A read_nor_5}                                        {Y read_or_5}
    read_drive_5  buf   {u_control.u_reg_file.ctrl\[*}    {A read_or_5}                                         {Y read_data_5_new}
    clamped_low   nand2 {u_control.u_reg_file.status\[*}  {A clamped_0_n B clamped_1_n}                           {Y clamped_low}
    ctrl_keep     nor2  {u_control.u_reg_file.ctrl\[*}    {A ctrl_n B apb_reset}                                {Y ctrl_keep}
    ctrl_load     nor2  {u_control.u_reg_file.ctrl\[*}    {A write_data_5_n B apb_reset}                        {Y ctrl_load}
    irq_loud      oai22 {u_control.u_reg_file.irq_core*}  {A1 status_n A2 ctrl_n B1 irq_quiet B2 irq_quiet}     {Y irq_loud}
    irq_quiet     inv   {u_control.u_reg_file.irq_core*}  {A irq_loud}                                          {Y irq_quiet_new}
}

# Cells that take the nearest spare of their kind whatever the cover of the registers: the flops, which join the
# register file's clock leaf
set clamped_near {status_flop ctrl_flop}

# Farthest a cell may stand from its place, um. The cells are x1 and drive their wires alone, and at SS a wire of
# 115 um or more from such a cell broke the 320 ps slew limit in every trial, while those up to 74 um kept within it.
set clamped_reach 80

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
