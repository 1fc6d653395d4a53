// Register file timing probe, included by the engine testbench only where UAKARI_PRE_PROBE is defined
//
// It reads the register file's port registers and write strobe through the hierarchy, so that a test can aim an APB
// write at the clk edge of an event and confirm that it landed there. Every outcome is still judged from APB reads.
// Values are taken at the falling edge, settled, and belong to the rising edge that follows, which is numbered by
// cycle at that falling edge.

always @(negedge clk) begin
    if (dut.u_control.u_reg_file.write_enable === 1'b1) begin
        probe_writes++;
        probe_write_cycle = cycle;
        probe_write_word = dut.u_control.u_reg_file.word;
        probe_write_data = dut.u_control.u_reg_file.write_data;
    end
    for (int i = 0; i < 7; i++) begin
        if (dut.u_control.u_reg_file.events_q[i] === 1'b1) begin
            probe_event_cycle[i] = cycle;
            probe_event_count[i]++;
        end
    end
    if (dut.u_control.u_reg_file.clamped_q !== 3'd0) begin
        probe_clamp_before_cycle = probe_clamp_cycle;
        probe_clamp_before_count = probe_clamp_count;
        probe_clamp_cycle = cycle;
        probe_clamp_count = dut.u_control.u_reg_file.clamped_q;
    end
end
