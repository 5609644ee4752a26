// XGEM delineator
module xgem_delineator
  import urt_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Lane FIFO head
  input  logic        fifo_valid,
  input  logic [63:0] fifo_data,
  input  logic        fifo_soa,
  output logic        fifo_pop,
  input  logic        rx_reset,

  // Events
  output logic        dl_valid,
  output logic [1:0]  dl_kind,
  output logic [63:0] dl_data,
  output logic [3:0]  dl_bytes,
  output logic        dl_last,

  // Counter pulses
  output logic        cnt_hec_clean,
  output logic        cnt_hec_corr1,
  output logic        cnt_hec_corr2,
  output logic        cnt_hec_reject,
  output logic        cnt_idle,
  output logic        cnt_lod
);

  // GF(64) arithmetic
  // Take alpha as a root of x^6 + x + 1. The HEC generator is the product of
  // this primitive polynomial and x^6 + x^4 + x^2 + x + 1, the minimal
  // polynomial of alpha^3.
  localparam logic [5:0] FIELD_POLYNOMIAL = 6'b000011;

  function automatic logic [5:0] gf_times_alpha(input logic [5:0] value);
    return {value[4:0], 1'b0} ^ ({6{value[5]}} & FIELD_POLYNOMIAL);
  endfunction

  function automatic logic [5:0] gf_multiply(input logic [5:0] left, input logic [5:0] right);
    logic [5:0] product;
    logic [5:0] shifted;
    product = '0;
    shifted = left;
    for (int k = 0; k < 6; k++) begin
      product = product ^ ({6{right[k]}} & shifted);
      shifted = gf_times_alpha(shifted);
    end
    return product;
  endfunction

  // Tabulate alpha^0 to alpha^62
  function automatic logic [62:0][5:0] gf_powers();
    logic [62:0][5:0] table_rows;
    logic [5:0] value;
    value = 6'd1;
    for (int k = 0; k < 63; k++) begin
      table_rows[k] = value;
      value = gf_times_alpha(value);
    end
    return table_rows;
  endfunction

  localparam logic [62:0][5:0] ALPHA = gf_powers();

  // Square as a sum of constant columns
  function automatic logic [5:0] gf_square(input logic [5:0] value);
    logic [5:0] result;
    result = '0;
    for (int b = 0; b < 6; b++) begin
      result = result ^ ({6{value[b]}} & ALPHA[2 * b]);
    end
    return result;
  endfunction

  // Count the slot phase
  logic [1:0] phase;
  logic       slot_start;

  always_ff @(posedge clk) begin
    if (rst || phase == 2'd2) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign slot_start = phase == 2'd0;

  // Track the age of the FIFO head
  // The two syndrome stages work on the head while it waits in the FIFO. Pop a
  // head only after it has been stable for two cycles, or its syndromes are
  // those of the word before.
  logic [1:0] head_age;
  logic       head_ready;

  always_ff @(posedge clk) begin
    if (rst || fifo_pop || !fifo_valid) begin
      head_age <= 2'd0;
    end else if (!head_age[1]) begin
      head_age <= head_age + 2'd1;
    end
  end

  assign head_ready = fifo_valid && head_age[1];

  // Compute the syndromes of the head
  logic [5:0] head_s1;
  logic [5:0] head_s3;

  always_comb begin
    head_s1 = '0;
    head_s3 = '0;
    for (int j = 0; j < 63; j++) begin
      head_s1 = head_s1 ^ ({6{fifo_data[j + 1]}} & ALPHA[j]);
      head_s3 = head_s3 ^ ({6{fifo_data[j + 1]}} & ALPHA[(3 * j) % 63]);
    end
  end

  logic [5:0] syndrome_s1;
  logic [5:0] syndrome_s3;
  logic       syndrome_parity;

  always_ff @(posedge clk) begin
    syndrome_s1 <= head_s1;
    syndrome_s3 <= head_s3;
    syndrome_parity <= ^fifo_data;
  end

  // Form the locator terms
  // The search uses S1 * sigma(x) = S1 + S1^2 x + D x^2 with D = S3 + S1^3,
  // which has the same roots as sigma(x) and needs no division.
  logic [5:0] syndrome_square;
  logic [5:0] syndrome_sum;

  assign syndrome_square = gf_square(syndrome_s1);
  assign syndrome_sum = syndrome_s3 ^ gf_multiply(syndrome_s1, syndrome_square);

  logic [5:0] locator_s1;
  logic [5:0] locator_square;
  logic [5:0] locator_sum;
  logic       locator_parity;
  logic       locator_s1_zero;
  logic       locator_s3_zero;
  logic       locator_sum_zero;

  always_ff @(posedge clk) begin
    locator_s1 <= syndrome_s1;
    locator_square <= syndrome_square;
    locator_sum <= syndrome_sum;
    locator_parity <= syndrome_parity;
    locator_s1_zero <= syndrome_s1 == 6'd0;
    locator_s3_zero <= syndrome_s3 == 6'd0;
    locator_sum_zero <= syndrome_sum == 6'd0;
  end

  // Search all 63 error positions
  // Position j holds header bit j+1 and is in error when alpha^-j is a root.
  // Suppress every match when S1 = 0, because the polynomial of a clean
  // header is zero everywhere.
  logic [62:0] error_at;

  always_comb begin
    for (int j = 0; j < 63; j++) begin
      error_at[j] = (locator_s1 ^ gf_multiply(locator_square, ALPHA[(63 - j) % 63])
                     ^ gf_multiply(locator_sum, ALPHA[(126 - 2 * j) % 63])) == 6'd0
                    && !locator_s1_zero;
    end
  end

  // Pop the head or insert a break
  // A break ends the fragment in progress on an rx reset. A start of
  // allocation mid-fragment is popped in its own slot and ends the fragment as
  // it is taken as a header, because a slot of its own for the truncation
  // would let the lane FIFO overflow when short allocations are cut in a row.
  logic payload_open;
  logic take_break;

  assign take_break = slot_start && rx_reset;
  assign fifo_pop = slot_start && head_ready && !rx_reset;

  // Register the popped word
  logic        word_valid;
  logic        word_break;
  logic [63:0] word_data;
  logic        word_soa;
  logic [62:0] word_error;
  logic        word_parity;
  logic        word_s1_zero;
  logic        word_s3_zero;
  logic        word_sum_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_break <= 1'b0;
    end else begin
      word_valid <= fifo_pop;
      word_break <= take_break;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= fifo_data;
    word_soa <= fifo_soa;
    word_error <= error_at;
    word_parity <= locator_parity;
    word_s1_zero <= locator_s1_zero;
    word_s3_zero <= locator_s3_zero;
    word_sum_zero <= locator_sum_zero;
  end

  // Hold the delineation state
  logic        in_sync;
  logic [11:0] remaining;
  logic [3:0]  tail_bytes;

  // Classify the word
  logic is_header;
  logic is_payload;

  assign is_header = word_valid && (word_soa || (in_sync && remaining == 12'd0));
  assign is_payload = word_valid && !word_soa && in_sync && remaining != 12'd0;

  // Decode the outcome
  // A quadratic locator with a nonzero linear term has distinct roots, so a
  // single match with D nonzero cannot occur and any match means two errors.
  logic no_error;
  logic one_error;
  logic two_errors;
  logic outcome_clean;
  logic outcome_corr1;
  logic outcome_corr2;

  assign no_error = word_s1_zero && word_s3_zero;
  assign one_error = !word_s1_zero && word_sum_zero;
  assign two_errors = !word_s1_zero && !word_sum_zero && (|word_error);
  assign outcome_clean = no_error && !word_parity;
  assign outcome_corr1 = (no_error || one_error) && word_parity;
  assign outcome_corr2 = (one_error || two_errors) && !word_parity;

  // Correct the header
  // The parity bit is rewritten so that the corrected header has even parity.
  logic [63:0] fixed;
  logic [13:0] fixed_pli;
  logic [15:0] fixed_port_id;

  assign fixed = word_data ^ {word_error, word_parity ^ one_error};
  assign fixed_pli = fixed[63:50];
  assign fixed_port_id = fixed[47:32];

  // Register the decision
  logic        decided_header;
  logic        decided_payload;
  logic        decided_break;
  logic        decided_clean;
  logic        decided_corr1;
  logic        decided_corr2;
  logic        decided_accept;
  logic        decided_empty;
  logic        decided_final;
  logic [11:0] decided_words;
  logic [3:0]  decided_tail;
  logic [63:0] decided_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      decided_header <= 1'b0;
      decided_payload <= 1'b0;
      decided_break <= 1'b0;
    end else begin
      decided_header <= is_header;
      decided_payload <= is_payload;
      decided_break <= word_break;
    end
  end

  always_ff @(posedge clk) begin
    decided_clean <= outcome_clean;
    decided_corr1 <= outcome_corr1;
    decided_corr2 <= outcome_corr2;
    decided_accept <= outcome_clean || outcome_corr1 || outcome_corr2;
    decided_empty <= fixed_port_id == IDLE_PORT_ID || fixed_pli == 14'd0;
    decided_final <= remaining == 12'd1;
    decided_words <= {1'b0, fixed_pli[13:3]} + {11'd0, |fixed_pli[2:0]};
    decided_tail <= {fixed_pli[2:0] == 3'd0, fixed_pli[2:0]};
    decided_data <= is_header ? fixed : word_data;
  end

  // Update the delineation state
  logic header_sent;
  logic delineation_lost;

  assign header_sent = decided_header && decided_accept && !decided_empty;
  assign delineation_lost = decided_break || (decided_header && !decided_accept);

  always_ff @(posedge clk) begin
    if (rst || delineation_lost) begin
      in_sync <= 1'b0;
      remaining <= 12'd0;
      payload_open <= 1'b0;
    end else if (decided_header) begin
      in_sync <= 1'b1;
      remaining <= decided_words;
      payload_open <= !decided_empty;
    end else if (decided_payload) begin
      remaining <= remaining - 12'd1;
      payload_open <= payload_open && !decided_final;
    end
  end

  always_ff @(posedge clk) begin
    if (decided_header) begin
      tail_bytes <= decided_tail;
    end
  end

  // Send events and counter pulses
  logic reject_pulse;

  always_ff @(posedge clk) begin
    if (rst) begin
      dl_valid <= 1'b0;
      cnt_hec_clean <= 1'b0;
      cnt_hec_corr1 <= 1'b0;
      cnt_hec_corr2 <= 1'b0;
      cnt_idle <= 1'b0;
      reject_pulse <= 1'b0;
    end else begin
      dl_valid <= header_sent || ((decided_payload || decided_break || decided_header) && payload_open);
      cnt_hec_clean <= decided_header && decided_clean;
      cnt_hec_corr1 <= decided_header && decided_corr1;
      cnt_hec_corr2 <= decided_header && decided_corr2;
      cnt_idle <= decided_header && decided_accept && decided_empty;
      reject_pulse <= decided_header && !decided_accept;
    end
  end

  // Send a start of allocation mid-fragment as a truncation when it sends no
  // header. A header that arrives mid-fragment ends the fragment in the
  // context file.
  always_ff @(posedge clk) begin
    if (header_sent) begin
      dl_kind <= EV_HEADER;
    end else if (decided_payload) begin
      dl_kind <= EV_DATA;
    end else begin
      dl_kind <= EV_TRUNC;
    end
    dl_data <= decided_data;
    dl_bytes <= decided_payload ? (decided_final ? tail_bytes : 4'd8) : 4'd0;
    dl_last <= decided_payload && decided_final;
  end

  // Count every reject as a loss of delineation
  assign cnt_hec_reject = reject_pulse;
  assign cnt_lod = reject_pulse;

endmodule
