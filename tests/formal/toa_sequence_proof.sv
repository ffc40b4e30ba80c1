// The top with its partitions cut out, and the checks of the sequence number that each result record carries.
module toa_sequence_proof
  import toa_pkg::*;
#(
  parameter bit PORT = 1'b1   // 0: the sequencer's own step, from any state
) (
  input  logic                   clk_core,
  input  logic                   clk_fabric,
  input  logic                   rst_core_n,
  input  logic                   rst_fabric_n,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0]      cir_valid,
  input  logic [CHAINS-1:0][63:0] cir_data,
  input  logic                   res_ready,
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready
);

  logic                   res_valid;
  logic [RESULT_BITS-1:0] res_data;

  // TOP IN FUNCTIONAL MODE
  toa_combiner u_top (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (),
    .cir0_valid    (cir_valid[0]),
    .cir0_data     (cir_data[0]),
    .cir0_ready    (),
    .cir1_valid    (cir_valid[1]),
    .cir1_data     (cir_data[1]),
    .cir1_ready    (),
    .cir2_valid    (cir_valid[2]),
    .cir2_data     (cir_data[2]),
    .cir2_ready    (),
    .cir3_valid    (cir_valid[3]),
    .cir3_data     (cir_data[3]),
    .cir3_ready    (),
    .cir4_valid    (cir_valid[4]),
    .cir4_data     (cir_data[4]),
    .cir4_ready    (),
    .cir5_valid    (cir_valid[5]),
    .cir5_data     (cir_data[5]),
    .cir5_ready    (),
    .cir6_valid    (cir_valid[6]),
    .cir6_data     (cir_data[6]),
    .cir6_ready    (),
    .cir7_valid    (cir_valid[7]),
    .cir7_data     (cir_data[7]),
    .cir7_ready    (),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     ()
  );

  // SEQUENCER STEP
  // Holds from any state, so this task assumes no reset: the counter starts
  // at every value, 16'hFFFF and 16'h7FFF among them.
  logic                     step_valid = 1'b0;
  logic                     previous_reset_n;
  logic                     previous_start;
  logic [SEQUENCE_BITS-1:0] previous_next;
  logic [SEQUENCE_BITS-1:0] previous_measurement;

  always_ff @(posedge clk_core) begin
    step_valid <= 1'b1;
    previous_reset_n <= u_top.core_reset_n;
    previous_start <= u_top.start;
    previous_next <= u_top.next_sequence;
    previous_measurement <= u_top.measurement_sequence;
  end

  always_comb begin
    if (!PORT && step_valid) begin
      if (!previous_reset_n) begin
        assert (u_top.next_sequence == '0);
      end else if (previous_start) begin
        assert (u_top.next_sequence == previous_next + SEQUENCE_BITS'(1));
      end else begin
        assert (u_top.next_sequence == previous_next);
      end
      if (previous_start) begin
        assert (u_top.measurement_sequence == previous_next);
      end else begin
        assert (u_top.measurement_sequence == previous_measurement);
      end
    end
  end

  // RECORDS AT THE PORT
  // The core registers take their reset value at the third edge after one
  // that samples rst_core_n low. From then on, expected is the number that
  // the next record taken from the port must carry.
  logic [2:0]               pin_delay;
  logic [1:0]               edges = 2'd0;      // pin_delay holds the pin from the third edge
  logic                     armed = 1'b0;      // a reset has reached the core registers
  logic                     core_reset;
  logic                     taken;
  logic [SEQUENCE_BITS-1:0] expected;

  assign core_reset = edges == 2'd3 && !pin_delay[2];
  assign taken = res_valid && res_ready;

  always_ff @(posedge clk_core) begin
    pin_delay <= {pin_delay[1:0], rst_core_n};
    if (edges != 2'd3) edges <= edges + 2'd1;
    if (core_reset) begin
      armed <= 1'b1;
      expected <= '0;
    end else if (taken) begin
      expected <= expected + SEQUENCE_BITS'(1);
    end
  end

  // The pin is low at the first edge, so the core resets at the fourth.
  always_comb begin
    if (PORT && edges == 2'd0) assume (!rst_core_n);
  end

  always_comb begin
    if (PORT && armed && taken) begin
      assert (res_data[RESULT_BITS-1 -: SEQUENCE_BITS] == expected);
    end
  end

  // INVARIANT
  // What the induction carries. The reset reaches the core registers three
  // edges after the pin. A measurement holds its number from its start edge
  // to its record. The detection pass starts only when the port is free, so
  // a load never meets a waiting record. Outside the detection pass the
  // detection tags and the fit are empty, and inside it every stage is set
  // by the count: the tag that stage p holds is that of read count - 1 - p.
  localparam int TAG_STAGES = 17;   // command, sequencer tags, adder tree tags, power_detect
  localparam int FIT_STAGES = 12;   // fit_start, ten steps, done

  logic                     busy;
  logic                     detect;
  logic                     waiting;
  logic [SEQUENCE_BITS-1:0] in_flight;
  int                       count;
  logic [TAG_STAGES-1:0]    tag;
  logic [TAG_STAGES-1:0]    tag_expected;
  logic [FIT_STAGES-1:0]    fit;
  logic [FIT_STAGES-1:0]    fit_expected;

  assign busy = !u_top.u_sequencer.u_phases.idle;
  assign detect = u_top.u_sequencer.u_phases.detect;
  assign waiting = res_valid;
  assign in_flight = SEQUENCE_BITS'(waiting) + SEQUENCE_BITS'(busy);
  assign count = int'(u_top.u_sequencer.count);
  assign tag = {u_top.u_adder_tree.power_detect, u_top.u_adder_tree.detect_tag, u_top.u_sequencer.detect_tag,
                u_top.u_sequencer.command_detect};
  assign fit = {u_top.u_fit.done, u_top.u_fit.step, u_top.u_detector.fit_start};

  always_comb begin
    for (int p = 0; p < TAG_STAGES; p++) begin
      tag_expected[p] = detect && count - 1 - p >= u_top.u_sequencer.FIRST_SAMPLE
                        && count - 1 - p <= u_top.u_sequencer.DETECT_LAST_READ;
    end
    for (int p = 0; p < FIT_STAGES; p++) begin
      fit_expected[p] = detect && count == u_top.u_sequencer.DETECT_LAST_READ + TAG_STAGES + 1 + p;
    end
  end

  always_comb begin
    if (PORT && edges == 2'd3) begin
      assert (u_top.core_reset_n == pin_delay[2]);
    end
    if (PORT && armed) begin
      if (waiting) assert (res_data[RESULT_BITS-1 -: SEQUENCE_BITS] == expected);
      if (busy) assert (u_top.measurement_sequence == expected + SEQUENCE_BITS'(waiting));
      assert (u_top.next_sequence == expected + in_flight);
      if (detect) assert (!waiting && count >= 1 && count <= u_top.u_sequencer.FINISH_COUNT);
      assert (tag == tag_expected);
      assert (fit == fit_expected);
    end
  end

endmodule

// State decode bound into the sequencer, where the state names are visible.
module toa_sequencer_phases (
  input  logic idle_state,
  input  logic detect_state,
  output logic idle,
  output logic detect
);
  assign idle = idle_state;
  assign detect = detect_state;
endmodule

bind toa_sequencer toa_sequencer_phases u_phases (
  .idle_state   (state == SEQUENCE_IDLE),
  .detect_state (state == SEQUENCE_DETECT),
  .idle         (),
  .detect       ()
);
