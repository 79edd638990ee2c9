# ------------------------------------------------------------------------------
# buffer_reads.sdc    two-cycle reads of the 2048x64 frame buffers
# ------------------------------------------------------------------------------

set buffer_macros [get_cells {u_frame_buffer.buf0_ram.u_macro u_frame_buffer.buf1_ram.u_macro
                              u_frame_buffer.buf2_ram.u_macro}]
set buffer_read_registers [get_cells u_frame_buffer.g_read*]

# The 2048x64 takes 9.04 ns from clock to DOUT at the slow corner, so its read
# is captured at the second edge. The frame buffer never reads one macro on
# consecutive edges, a write or no operation leaves DOUT unchanged, and the
# read registers load only at the second edge after a read. An assertion in
# the frame buffer stops every simulation that breaks one of these.
set_multicycle_path -setup 2 -from $buffer_macros -to $buffer_read_registers
# Hold stays at the launch edge, as for a one-cycle read.
set_multicycle_path -hold 1 -from $buffer_macros -to $buffer_read_registers
