// ============================================================
// activity_window.sv
// Net toggles and high time over a window of the bench
// ============================================================

`timescale 1ns / 1ps

// Activity tracing built into Verilator fails to build with this bench, whose
// streams run in forked processes, so every net is sampled here instead.
// Without cell delays a net changes only at a clock edge or where the bench
// drives, on the falling edge of clk, so two samples per core cycle, in the
// middle of each phase, see every transition that a delay-free run has.
module activity_window;

  import activity_size_pkg::*;

  logic [63:0] words    [ACTIVITY_WORDS];
  logic [63:0] previous [ACTIVITY_WORDS];
  longint      toggles  [ACTIVITY_NETS];
  longint      high     [ACTIVITY_NETS];
  longint      since    [ACTIVITY_NETS];

  activity_taps u_taps (
    .words (words)
  );

  string  path      = "";
  real    from_ns   = 0.0;
  real    to_ns     = 0.0;
  longint samples   = 0;
  bit     counting  = 1'b0;
  bit     written   = 1'b0;

  // ------------------------------------------------------------
  // Sampling
  // ------------------------------------------------------------

  // High time is counted in samples and settled at each change.
  function automatic void sample();
    logic [63:0] changed;
    int          net;
    for (int word = 0; word < ACTIVITY_WORDS; word++) begin
      changed = words[word] ^ previous[word];
      if (changed != 0) begin
        for (int position = 0; position < 64; position++) begin
          if (changed[position]) begin
            net = 64 * word + position;
            if (previous[word][position])
              high[net] += samples - since[net];
            since[net] = samples;
            toggles[net]++;
          end
        end
        previous[word] = words[word];
      end
    end
    samples++;
  endfunction

  function automatic void start();
    for (int word = 0; word < ACTIVITY_WORDS; word++) begin
      previous[word] = words[word];
    end
    for (int net = 0; net < ACTIVITY_NETS; net++) begin
      toggles[net] = 0;
      high[net]    = 0;
      since[net]   = 0;
    end
    samples  = 0;
    counting = 1'b1;
  endfunction

  function automatic void finish();
    int handle;
    for (int word = 0; word < ACTIVITY_WORDS; word++) begin
      for (int position = 0; position < 64; position++) begin
        if (previous[word][position] && 64 * word + position < ACTIVITY_NETS)
          high[64 * word + position] += samples - since[64 * word + position];
      end
    end
    handle = $fopen(path, "w");
    $fwrite(handle, "%0d %0d %0.3f %0.3f\n", samples, rivoli_qrm_tb.period_ps, from_ns, to_ns);
    for (int net = 0; net < ACTIVITY_NETS; net++) begin
      $fwrite(handle, "%0d %0d\n", toggles[net], high[net]);
    end
    $fclose(handle);
    counting = 1'b0;
    written  = 1'b1;
    $display("ACTIVITY %0d nets, %0d samples from %0.3f to %0.3f ns, written to %s", ACTIVITY_NETS, samples,
             from_ns, to_ns, path);
  endfunction

  // ------------------------------------------------------------
  // Window
  // ------------------------------------------------------------

  initial begin
    if ($value$plusargs("activity=%s", path)) begin
      void'($value$plusargs("activity_from_ns=%f", from_ns));
      void'($value$plusargs("activity_to_ns=%f", to_ns));
    end
  end

  always @(posedge rivoli_qrm_tb.clk or negedge rivoli_qrm_tb.clk) begin
    if (path != "" && !written) begin
      #(rivoli_qrm_tb.period_ps / 4 * 1ps);
      if (!counting && $realtime >= from_ns) begin
        start();
      end else if (counting && $realtime <= to_ns) begin
        sample();
      end else if (counting) begin
        finish();
      end
    end
  end

  final begin
    if (path != "" && !written)
      $display("ACTIVITY window from %0.3f to %0.3f ns not reached, nothing written", from_ns, to_ns);
  end

endmodule

bind rivoli_qrm_tb activity_window u_activity_window ();
