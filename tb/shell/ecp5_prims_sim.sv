// Behavioural models of the ECP5 primitives that the shell instantiates, for
// simulation only. Port lists and parameters are those of Lattice's primitive
// library. Behaviour follows "ECP5 and ECP5-5G High-Speed I/O Interface"
// (High-Speed I/O Interface Building Blocks, and the generic DDR interface
// sections) and "ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide"
// (PLL sections). Details that those sections leave open are noted at each
// model as the choice the model makes.

`timescale 1ns / 1ps

// The VCO runs at CLKFB_DIV times the divided reference times the divider of
// the feedback output. An output's phase against the feedback output is
// (CPHASE - (DIV - 1) + FPHASE / 8) VCO cycles, CPHASE = DIV - 1 being zero
// phase. SIM_PHASE_OFFSET_NS (or phase_offset_ns, written before lock) shifts
// every output, to model the static phase error between two PLLs.
module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED",
  parameter real SIM_PHASE_OFFSET_NS = 0.0,
  parameter int  SIM_LOCK_CYCLES     = 16
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  real    phase_offset_ns = SIM_PHASE_OFFSET_NS;
  real    input_period_ns;
  real    vco_period_ns;
  real    start_ns;
  real    last_edge_ns;
  int     stable_edges;
  logic   running;
  integer generation;

  function automatic int out_div(input int index);
    case (index)
      0: return CLKOP_DIV;
      1: return CLKOS_DIV;
      2: return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  function automatic real out_phase(input int index);
    int cphase;
    int fphase;
    case (index)
      0: begin cphase = CLKOP_CPHASE;  fphase = CLKOP_FPHASE;  end
      1: begin cphase = CLKOS_CPHASE;  fphase = CLKOS_FPHASE;  end
      2: begin cphase = CLKOS2_CPHASE; fphase = CLKOS2_FPHASE; end
      default: begin cphase = CLKOS3_CPHASE; fphase = CLKOS3_FPHASE; end
    endcase
    return real'(cphase - (out_div(index) - 1)) + real'(fphase) / 8.0;
  endfunction

  function automatic bit out_enabled(input int index);
    case (index)
      0: return CLKOP_ENABLE == "ENABLED";
      1: return CLKOS_ENABLE == "ENABLED";
      2: return CLKOS2_ENABLE == "ENABLED";
      default: return CLKOS3_ENABLE == "ENABLED";
    endcase
  endfunction

  function automatic int feedback_index();
    if (FEEDBK_PATH == "CLKOS") return 1;
    if (FEEDBK_PATH == "CLKOS2") return 2;
    if (FEEDBK_PATH == "CLKOS3") return 3;
    return 0;
  endfunction

  initial begin
    if (FEEDBK_PATH != "CLKOP" && FEEDBK_PATH != "INT_OP" && FEEDBK_PATH != "CLKOS"
        && FEEDBK_PATH != "CLKOS2" && FEEDBK_PATH != "CLKOS3")
      $fatal(1, "EHXPLLL %m: feedback path %s is not modelled", FEEDBK_PATH);
    running      = 1'b0;
    generation   = 0;
    stable_edges = 0;
    last_edge_ns = -1.0;
  end

  // reference measurement and lock
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      running      <= 1'b0;
      stable_edges <= 0;
      last_edge_ns <= -1.0;
      generation   <= generation + 1;
    end else begin
      if (last_edge_ns >= 0.0) begin
        if (stable_edges > 0 && ($realtime - last_edge_ns > input_period_ns * 1.01
                                 || $realtime - last_edge_ns < input_period_ns * 0.99))
          stable_edges <= 0;
        else
          stable_edges <= stable_edges + 1;
        input_period_ns <= $realtime - last_edge_ns;
      end
      last_edge_ns <= $realtime;
      if (!running && stable_edges >= SIM_LOCK_CYCLES) begin
        vco_period_ns = input_period_ns * real'(CLKI_DIV)
                        / (real'(CLKFB_DIV) * real'(out_div(feedback_index())));
        if (1.0 / vco_period_ns < 0.4 || 1.0 / vco_period_ns > 0.8)
          $error("EHXPLLL %m: VCO at %0.1f MHz is outside 400 to 800 MHz",
                 1000.0 / vco_period_ns);
        start_ns = $realtime;
        running <= 1'b1;
      end
    end
  end

  // outputs, each edge placed on an absolute time so that no rounding accumulates
  for (genvar index = 0; index < 4; index++) begin : g_out
    logic level = 1'b0;

    initial begin
      real    period_ns;
      real    first_ns;
      real    next_ns;
      longint half_count;
      integer started;
      forever begin
        @(posedge running);
        started    = generation;
        period_ns  = vco_period_ns * real'(out_div(index));
        first_ns   = start_ns + phase_offset_ns
                     + (out_phase(index) - out_phase(feedback_index())) * vco_period_ns;
        while (first_ns < $realtime) first_ns = first_ns + period_ns;
        half_count = 0;
        while (running && generation == started && out_enabled(index)) begin
          next_ns = first_ns + real'(half_count) * period_ns / 2.0;
          if (next_ns > $realtime) #(next_ns - $realtime);
          if (!running || generation != started) break;
          level = (half_count % 2 == 0);
          half_count++;
        end
        level = 1'b0;
      end
    end
  end

  assign CLKOP    = g_out[0].level;
  assign CLKOS    = g_out[1].level;
  assign CLKOS2   = g_out[2].level;
  assign CLKOS3   = g_out[3].level;
  assign LOCK     = running;
  assign INTLOCK  = running;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

endmodule

// The stop is sampled while the clock is low, so the output never shortens a
// pulse. Hardware takes a few more cycles to act, which the model omits.
module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);

  logic stopped = 1'b0;

  always @(negedge ECLKI) stopped <= STOP;

  assign ECLKO = ECLKI & ~stopped;

endmodule

module ECLKBRIDGECS (
  input  logic CLK0,
  input  logic CLK1,
  input  logic SEL,
  output logic ECSOUT
);

  assign ECSOUT = SEL ? CLK1 : CLK0;

endmodule

// Only DIV "2.0" is modelled. The documents do not give the first output edge
// after RST, so the model uses the cell library's rule: the output rises on
// the second rising input edge after RST falls.
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);

  logic armed  = 1'b0;
  logic divide = 1'b0;

  initial
    if (DIV != "2.0") $fatal(1, "CLKDIVF %m: DIV %s is not modelled", DIV);

  always @(posedge CLKI or posedge RST)
    if (RST) begin
      armed  <= 1'b0;
      divide <= 1'b0;
    end else if (!armed) begin
      armed <= 1'b1;
    end else begin
      divide <= ~divide;
    end

  always @(posedge ALIGNWD)
    $error("CLKDIVF %m: ALIGNWD is not modelled");

  assign CDIVX = divide;

endmodule

// D0 leaves first. The word taken on a SCLK rising edge is sent from the ECLK
// rising edge that starts the next SCLK cycle, D0 and D2 after ECLK rising
// edges and D1 and D3 after falling edges. That latency is the model's choice.
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic D3,
  input  logic D2,
  input  logic D1,
  input  logic D0,
  output logic Q
);

  logic [3:0] word     = '0;
  logic [3:0] shift    = '0;
  logic       sclk_low = 1'b1;
  logic       data     = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST) word <= '0;
    else     word <= {D3, D2, D1, D0};

  always @(posedge ECLK or negedge ECLK or posedge RST)
    if (RST) begin
      shift <= '0;
      data  <= 1'b0;
    end else if (ECLK) begin
      if (sclk_low) begin
        shift <= word;
        data  <= word[0];
      end else begin
        data <= shift[2];
      end
    end else begin
      sclk_low <= ~SCLK;
      data     <= SCLK ? shift[1] : shift[3];
    end

  assign Q = data;

endmodule

// D0 drives the pad for the high half of SCLK and D1 for the low half.
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic data   = 1'b0;
  logic second = 1'b0;

  always @(posedge SCLK or negedge SCLK or posedge RST)
    if (RST) begin
      data   <= 1'b0;
      second <= 1'b0;
    end else if (SCLK) begin
      data   <= D0;
      second <= D1;
    end else begin
      data <= second;
    end

  assign Q = data;

endmodule

// On a SCLK rising edge Q0 presents the bit taken on the previous rising edge
// and Q1 the bit taken on the falling edge that followed it. Pairing a rising
// bit with the falling bit after it is the model's reading of the documents.
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic rise_bit = 1'b0;
  logic fall_bit = 1'b0;
  logic rise_out = 1'b0;
  logic fall_out = 1'b0;

  // A testbench may set a window around each sample edge. A sample whose
  // input changed less than the window before or after its edge is a random
  // bit, drawn from a generator of the instance's own.
  real         window_ns = 0.0;
  realtime     last_change = -1.0e9;
  realtime     last_rise = -1.0e9;
  realtime     last_fall = -1.0e9;
  realtime     rise_at = -2.0e9;
  realtime     fall_at = -2.0e9;
  realtime     rise_hold_at = -3.0e9;
  realtime     fall_hold_at = -3.0e9;
  logic        rise_setup_bad = 1'b0;
  logic        fall_setup_bad = 1'b0;
  logic        rise_noise = 1'b0;
  logic        fall_noise = 1'b0;
  int unsigned noise_state = 32'h2545_F491;

  function automatic logic noise();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return noise_state[7];
  endfunction

  always @(D) begin
    if (window_ns > 0.0 && $realtime - last_rise < window_ns) rise_hold_at = last_rise;
    if (window_ns > 0.0 && $realtime - last_fall < window_ns) fall_hold_at = last_fall;
    last_change = $realtime;
  end

  always @(posedge SCLK) begin
    rise_bit <= D;
    rise_setup_bad <= window_ns > 0.0 && $realtime - last_change < window_ns;
    rise_noise <= noise();
    rise_at <= $realtime;
    last_rise = $realtime;
  end

  always @(negedge SCLK) begin
    fall_bit <= D;
    fall_setup_bad <= window_ns > 0.0 && $realtime - last_change < window_ns;
    fall_noise <= noise();
    fall_at <= $realtime;
    last_fall = $realtime;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_out <= 1'b0;
      fall_out <= 1'b0;
    end else begin
      rise_out <= rise_setup_bad || rise_hold_at == rise_at ? rise_noise : rise_bit;
      fall_out <= fall_setup_bad || fall_hold_at == fall_at ? fall_noise : fall_bit;
    end

  assign Q0 = rise_out;
  assign Q1 = fall_out;

endmodule

// USER_DEFINED delays by DEL_VALUE taps of SIM_TAP_NS, whose 25 ps is an
// assumed figure. The predefined modes pass the signal undelayed, which is
// also what the Trellis bitstream writer produces for them.
module DELAYG #(
  parameter      DEL_MODE   = "USER_DEFINED",
  parameter      DEL_VALUE  = 0,
  parameter real SIM_TAP_NS = 0.025
) (
  input  logic A,
  output logic Z
);

  localparam real DELAY_NS = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE * SIM_TAP_NS : 0.0;

  logic delayed = 1'b0;

  initial
    if (DEL_VALUE < 0 || DEL_VALUE > 127)
      $fatal(1, "DELAYG %m: DEL_VALUE %0d is outside 0 to 127", DEL_VALUE);

  // transport delay: every edge is queued with its due time, and since the
  // delay is constant the queue stays in time order
  realtime due [$];
  logic    level [$];
  int      pending = 0;

  always @(A) begin
    due.push_back($realtime + DELAY_NS);
    level.push_back(A);
    pending = pending + 1;
  end

  initial
    forever begin
      wait (pending != 0);
      if (due[0] > $realtime) #(due[0] - $realtime);
      delayed = level[0];
      void'(due.pop_front());
      void'(level.pop_front());
      pending = pending - 1;
    end

  assign Z = delayed;

endmodule

// Dynamic delay with the tap counter of DELAYG's line. LOADN low returns the
// counter to DEL_VALUE. Each falling edge of MOVE steps it by one tap, up
// (longer) when DIRECTION is 0 and down when it is 1, and CFLAG is high at
// the end of the range in the direction asked, where a step is ignored.
// An edge queued before a step keeps the delay it was queued with.
module DELAYF #(
  parameter      DEL_MODE   = "USER_DEFINED",
  parameter      DEL_VALUE  = 0,
  parameter real SIM_TAP_NS = 0.025
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  int   tap = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;
  logic delayed = 1'b0;
  real  tap_ns = SIM_TAP_NS;

  initial
    if (DEL_VALUE < 0 || DEL_VALUE > 127)
      $fatal(1, "DELAYF %m: DEL_VALUE %0d is outside 0 to 127", DEL_VALUE);

  always @(negedge LOADN or negedge MOVE)
    if (!LOADN) tap = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;
    else if (!DIRECTION && tap < 127) tap = tap + 1;
    else if (DIRECTION && tap > 0) tap = tap - 1;

  assign CFLAG = (!DIRECTION && tap == 127) || (DIRECTION && tap == 0);

  // transport delay as in DELAYG; an edge due earlier than the one queued
  // before it, after a step down, waits for that one
  realtime due [$];
  logic    level [$];
  int      pending = 0;

  always @(A) begin
    due.push_back($realtime + tap * tap_ns);
    level.push_back(A);
    pending = pending + 1;
  end

  initial
    forever begin
      wait (pending != 0);
      if (due[0] > $realtime) #(due[0] - $realtime);
      delayed = level[0];
      void'(due.pop_front());
      void'(level.pop_front());
      pending = pending - 1;
    end

  assign Z = delayed;

endmodule

module OLVDS (
  input  logic A,
  output logic Z,
  output logic ZN
);

  assign Z  = A;
  assign ZN = ~A;

endmodule

module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
