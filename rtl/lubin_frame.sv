// Sample port registers, frame sequencer and memory sweep.
module lubin_frame (
  input  logic        clk,
  input  logic        rst_n,

  // sample ports
  input  logic        rx_valid,
  input  logic [15:0] rx_i,
  input  logic [15:0] rx_q,
  input  logic        ref_valid,
  input  logic [15:0] ref_i,
  input  logic [15:0] ref_q,
  output logic        clean_valid,
  output logic [15:0] clean_i,
  output logic [15:0] clean_q,

  // timing for all units
  output logic        sweep,
  output logic [7:0]  sweep_addr,
  output logic        core_ready,
  output logic        frame_tick,

  // sample stream to the front end
  output logic        smp_valid,
  output logic [3:0]  smp_index,
  output logic [15:0] smp_ref_i,
  output logic [15:0] smp_ref_q,
  output logic [15:0] smp_rx_i,
  output logic [15:0] smp_rx_q,

  // strobe errors to the configuration
  output logic        rx_missing,
  output logic        rx_extra,
  output logic        ref_missing,
  output logic        ref_extra,
  output logic        resync,

  // synthesis bank output
  input  logic        out_valid,
  input  logic [15:0] out_i,
  input  logic [15:0] out_q
);

  // INPUT PORT REGISTERS
  // The receive budget leaves too little time for logic ahead of these flops.
  logic        rx_valid_port;
  logic [15:0] rx_i_port;
  logic [15:0] rx_q_port;
  logic        ref_valid_port;
  logic [15:0] ref_i_port;
  logic [15:0] ref_q_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid_port  <= 1'b0;
      rx_i_port      <= '0;
      rx_q_port      <= '0;
      ref_valid_port <= 1'b0;
      ref_i_port     <= '0;
      ref_q_port     <= '0;
    end else begin
      rx_valid_port  <= rx_valid;
      rx_i_port      <= rx_i;
      rx_q_port      <= rx_q;
      ref_valid_port <= ref_valid;
      ref_i_port     <= ref_i;
      ref_q_port     <= ref_q;
    end
  end

  // MEMORY SWEEP
  // core_ready doubles as the end of the sweep, and sweep_addr rests at zero after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      sweep_addr <= '0;
    end else if (!core_ready) begin
      sweep_addr <= sweep_addr + 8'd1;
      if (sweep_addr == 8'd255) begin
        core_ready <= 1'b1;
      end
    end
  end

  assign sweep = rst_n & !core_ready;

  // SEQUENCER
  // The state runs one cycle behind the ports, on the port registers, so that
  // phase 0 is the cycle after a strobe cycle. Waiting is phase 0 with running low.
  logic       running;
  logic [2:0] phase;
  logic [3:0] slot;
  logic       heard;    // a strobe of this frame had rx_valid
  logic [2:0] silent;   // frames in a row, before this one, with no rx_valid at a strobe
  logic       last_silent;
  logic       phase_zero;
  logic       slot_end;
  logic       frame_end;
  logic       strobe;

  assign phase_zero = phase == 3'd0;
  assign slot_end   = running & (phase == 3'd4);
  assign frame_end  = slot_end & (slot == 4'd11);
  // The fifth silent frame in a row stops the sequencer: it carries the clean
  // sample of the last received sample out at the fixed latency.
  assign last_silent = silent == 3'd4;
  assign strobe     = phase_zero & (running | (core_ready & rx_valid_port));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase   <= '0;
      slot    <= '0;
      heard   <= 1'b0;
      silent  <= '0;
    end else begin
      if (strobe) begin
        running <= 1'b1;
      end else if (frame_end & !heard & last_silent) begin
        running <= 1'b0;
      end

      if (frame_end) begin
        silent <= (heard | last_silent) ? 3'd0 : silent + 3'd1;
      end

      if (slot_end) begin
        phase <= '0;
      end else if (strobe | running) begin
        phase <= phase + 3'd1;
      end

      if (frame_end) begin
        slot <= '0;
      end else if (slot_end) begin
        slot <= slot + 4'd1;
      end

      if (strobe) begin
        heard <= rx_valid_port | (heard & (slot != 4'd0));
      end
    end
  end

  // SAMPLE STREAM
  assign smp_valid = strobe;
  assign smp_index = slot;
  assign smp_rx_i  = rx_valid_port ? rx_i_port : '0;
  assign smp_rx_q  = rx_valid_port ? rx_q_port : '0;
  assign smp_ref_i = ref_valid_port ? ref_i_port : '0;
  assign smp_ref_q = ref_valid_port ? ref_q_port : '0;

  // FRAME TICK AND ERROR PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_tick  <= 1'b0;
      rx_missing  <= 1'b0;
      rx_extra    <= 1'b0;
      ref_missing <= 1'b0;
      ref_extra   <= 1'b0;
      resync      <= 1'b0;
    end else begin
      frame_tick  <= slot_end & (slot == 4'd10);
      rx_missing  <= running & phase_zero & !rx_valid_port;
      rx_extra    <= running & !phase_zero & rx_valid_port;
      ref_missing <= strobe & !ref_valid_port;
      ref_extra   <= running & !phase_zero & ref_valid_port;
      resync      <= running & phase_zero & (slot == 4'd11) & !heard & !rx_valid_port & last_silent;
    end
  end

  // OUTPUT PORT REGISTERS
  // The registers hold the complement of the ports. The kit's flops have only
  // an inverting output, which then drives the port with no gate after it.
  logic        clean_valid_n;
  logic [15:0] clean_i_n;
  logic [15:0] clean_q_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clean_valid_n <= 1'b1;
      clean_i_n     <= '1;
      clean_q_n     <= '1;
    end else begin
      clean_valid_n <= !out_valid;
      if (out_valid) begin
        clean_i_n <= ~out_i;
        clean_q_n <= ~out_q;
      end
    end
  end

  assign clean_valid = !clean_valid_n;
  assign clean_i     = ~clean_i_n;
  assign clean_q     = ~clean_q_n;

endmodule
