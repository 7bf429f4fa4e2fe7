// Prediction pipeline

module dog_predict (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write_phase,
  input  logic             start,
  input  logic             tile_col,
  input  logic             tile_north,
  input  logic             tile_south,
  input  logic [7:0]       cfg_decay,
  output logic             read_load,
  output logic             read_valid,
  output logic [1:0]       read_bank,
  output logic [7:0]       read_addr,
  input  logic [3:0][63:0] state_rdata,
  input  logic [3:0]       bank_free,
  output logic [3:0]       local_valid,
  output logic [3:0][7:0]  local_addr,
  output logic [3:0][83:0] local_data,
  output logic [2:0]       fragment_valid,
  output logic [95:0]      fragment_data,
  input  logic [2:0]       fragment_ready,
  output logic             finished
);

  localparam logic [2:0] KindDrop = 3'd0;
  localparam logic [2:0] KindLocal = 3'd1;
  localparam logic [2:0] KindNorth = 3'd2;
  localparam logic [2:0] KindSouth = 3'd3;
  localparam logic [2:0] KindCross = 3'd4;

  typedef struct packed {
    logic [2:0] kind;
    logic [1:0] route;
    logic [4:0] row;
    logic [4:0] col;
  } target_t;

  typedef struct packed {
    logic [11:0] cxy;
    logic [11:0] cyy;
    logic [11:0] cxx;
    logic [11:0] cy;
    logic [11:0] cx;
    logic [11:0] cf;
    logic [11:0] co;
  } contribution_t;

  logic                     go;
  logic                     advanced;
  logic                     busy;
  logic                     first_clk;
  logic                     second_clk;
  logic                     both_clk;

  logic                     front_active;
  logic [9:0]               cell_index;

  logic                     a_valid;
  logic [9:0]               a_cell;
  logic                     r_valid;
  logic [9:0]               r_cell;
  logic [63:0]              r_even_column;
  logic [63:0]              r_odd_column;
  logic                     w_valid;
  logic [9:0]               w_cell;
  logic [63:0]              w_word;

  logic                     c_valid;
  logic [7:0]               c_occupied;
  logic [7:0]               c_free;
  logic [11:0]              c_vx;
  logic [11:0]              c_vy;
  logic [7:0]               c_pxx;
  logic [7:0]               c_pyy;
  logic [7:0]               c_pxy;
  logic [3:0][8:0]          c_weight;
  target_t [3:0]            c_target;
  logic [7:0]               c_occupied_next;
  logic [7:0]               c_free_next;
  logic [3:0][8:0]          c_weight_next;
  target_t [3:0]            c_target_next;

  logic                     e1_valid;
  logic [7:0]               e1_occupied;
  logic [7:0]               e1_free;
  logic [11:0]              e1_vx;
  logic [11:0]              e1_vy;
  logic [7:0]               e1_pxx;
  logic [7:0]               e1_pyy;
  logic [7:0]               e1_pxy;
  logic [1:0][8:0]          e1_weight;
  target_t [1:0]            e1_target;

  logic                     e2_valid;
  logic [1:0][11:0]         e2_co;
  logic [1:0][11:0]         e2_cf;
  logic [1:0][11:0]         e2_co_next;
  logic [1:0][11:0]         e2_cf_next;
  logic [11:0]              e2_vx;
  logic [11:0]              e2_vy;
  logic [7:0]               e2_pxx;
  logic [7:0]               e2_pyy;
  logic [7:0]               e2_pxy;
  target_t [1:0]            e2_target;

  logic                     e3_valid;
  contribution_t [1:0]      e3_contribution;
  contribution_t [1:0]      e3_contribution_next;
  target_t [1:0]            e3_target;
  logic                     d_valid;
  contribution_t [1:0]      d_contribution;
  target_t [1:0]            d_target;
  contribution_t [1:0]      odd_contribution;
  target_t [1:0]            odd_target;
  logic                     odd_in_multiplier;

  contribution_t [3:0]      contribution;
  target_t [3:0]            target;
  logic [3:0]               local_need;
  logic [3:0]               fragment_need;
  logic                     fragment_drained;
  logic                     fragment_free;
  logic [2:0]               pick_link;
  logic [95:0]              pick_data;
  logic [3:0]               sent;
  logic [3:0]               pending;
  logic [3:0]               eligible;
  logic [3:0]               pick;
  logic                     local_done;
  logic                     local_issue;
  logic                     done_now;

  // Stall whole steps through the clock gates. A step is a write cycle and
  // the read cycle after it, so the enable of its second edge is registered.
  dog_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (!rst_n || (write_phase && go)),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  dog_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (!rst_n || (!write_phase && advanced)),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  dog_clock_gate u_both_gate (
    .clk     (clk),
    .enable  (!rst_n || (write_phase ? go : advanced)),
    .scan_en (scan_en),
    .gclk    (both_clk)
  );

  // walk the sector in raster order
  assign read_load = write_phase && go;
  assign read_valid = front_active;
  assign read_bank = {cell_index[5], cell_index[0]};
  assign read_addr = {cell_index[9:6], cell_index[4:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_active <= 1'b0;
      cell_index <= '0;
    end else if (start) begin
      front_active <= 1'b1;
      cell_index <= '0;
    end else if (read_load && front_active) begin
      cell_index <= cell_index + 10'd1;
      if (cell_index == 10'd1023) begin
        front_active <= 1'b0;
      end
    end
  end

  // Keep the address stage and the SRAM data register on the same edge, so
  // a frozen step only repeats the read of the same address.
  always_ff @(posedge first_clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      a_valid <= front_active;
      r_valid <= a_valid;
    end
  end

  always_ff @(posedge first_clk) begin
    a_cell <= cell_index;
    r_cell <= a_cell;
    r_even_column <= a_cell[5] ? state_rdata[2] : state_rdata[0];
    r_odd_column <= a_cell[5] ? state_rdata[3] : state_rdata[1];
  end

  // select the column bank
  always_ff @(posedge second_clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= r_valid;
    end
  end

  always_ff @(posedge second_clk) begin
    w_cell <= r_cell;
    w_word <= r_cell[0] ? r_odd_column : r_even_column;
  end

  // decay, weights and targets
  always_ff @(posedge first_clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= w_valid;
    end
  end

  always_comb begin
    logic [15:0] occupied_product;
    logic [15:0] free_product;
    logic [6:0]  row_base;
    logic [6:0]  col_base;

    occupied_product = w_word[7:0] * cfg_decay;
    free_product = w_word[15:8] * cfg_decay;
    c_occupied_next = occupied_product[15:8];
    c_free_next = free_product[15:8];
    row_base = {2'b00, w_cell[9:5]} + {{3{w_word[39]}}, w_word[39:36]};
    col_base = {2'b00, w_cell[4:0]} + {{3{w_word[27]}}, w_word[27:24]};

    // Order the four targets by bank, slot {row parity, column parity}.
    for (int slot = 0; slot < 4; slot++) begin
      logic       b;
      logic       a;
      logic [6:0] row;
      logic [6:0] col;
      logic [4:0] weight_x;
      logic [4:0] weight_y;
      logic       row_inside;
      logic       col_inside;
      logic       row_above;
      logic       spine_side;

      b = slot[1] ^ row_base[0];
      a = slot[0] ^ col_base[0];
      row = row_base + 7'(b);
      col = col_base + 7'(a);
      weight_x = a ? {1'b0, w_word[23:20]} : 5'd16 - {1'b0, w_word[23:20]};
      weight_y = b ? {1'b0, w_word[35:32]} : 5'd16 - {1'b0, w_word[35:32]};
      c_weight_next[slot] = weight_x * weight_y;

      row_inside = row[6:5] == 2'b00;
      col_inside = col[6:5] == 2'b00;
      row_above = row[6:5] == 2'b01;
      spine_side = tile_col ? col[6] : col[6:5] == 2'b01;

      c_target_next[slot].row = row[4:0];
      c_target_next[slot].col = col[4:0];
      c_target_next[slot].route = 2'b00;
      if (weight_x == 5'd0 || weight_y == 5'd0) begin
        c_target_next[slot].kind = KindDrop;
      end else if (row_inside && col_inside) begin
        c_target_next[slot].kind = KindLocal;
      end else if (!col_inside) begin
        if (!spine_side) begin
          c_target_next[slot].kind = KindDrop;
        end else if (row_inside) begin
          c_target_next[slot].kind = KindCross;
        end else if (row_above) begin
          c_target_next[slot].kind = tile_north ? KindCross : KindDrop;
          c_target_next[slot].route = 2'b01;
        end else begin
          c_target_next[slot].kind = tile_south ? KindCross : KindDrop;
          c_target_next[slot].route = 2'b10;
        end
      end else if (row_above) begin
        c_target_next[slot].kind = tile_north ? KindNorth : KindDrop;
      end else begin
        c_target_next[slot].kind = tile_south ? KindSouth : KindDrop;
      end
    end
  end

  always_ff @(posedge first_clk) begin
    c_occupied <= c_occupied_next;
    c_free <= c_free_next;
    c_vx <= w_word[27:16];
    c_vy <= w_word[39:28];
    c_pxx <= w_word[47:40];
    c_pyy <= w_word[55:48];
    c_pxy <= w_word[63:56];
    c_weight <= c_weight_next;
    c_target <= c_target_next;
  end

  // Take the even-row pair on the second edge of a step and the odd-row pair
  // on the first edge of the next, so one set of multipliers serves both.
  always_ff @(posedge both_clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
    end else begin
      e1_valid <= c_valid;
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
    end
  end

  always_ff @(posedge both_clk) begin
    e1_occupied <= c_occupied;
    e1_free <= c_free;
    e1_vx <= c_vx;
    e1_vy <= c_vy;
    e1_pxx <= c_pxx;
    e1_pyy <= c_pyy;
    e1_pxy <= c_pxy;
    e1_weight <= write_phase ? c_weight[3:2] : c_weight[1:0];
    e1_target <= write_phase ? c_target[3:2] : c_target[1:0];
  end

  // scale the masses
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      logic [16:0] occupied_product;
      logic [16:0] free_product;

      occupied_product = e1_weight[pair] * e1_occupied;
      free_product = e1_weight[pair] * e1_free;
      e2_co_next[pair] = occupied_product[15:4];
      e2_cf_next[pair] = free_product[15:4];
    end
  end

  always_ff @(posedge both_clk) begin
    e2_co <= e2_co_next;
    e2_cf <= e2_cf_next;
    e2_vx <= e1_vx;
    e2_vy <= e1_vy;
    e2_pxx <= e1_pxx;
    e2_pyy <= e1_pyy;
    e2_pxy <= e1_pxy;
    e2_target <= e1_target;
  end

  // weight the moments
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      logic signed [24:0] x_product;
      logic signed [24:0] y_product;
      logic [19:0]        xx_product;
      logic [19:0]        yy_product;
      logic signed [20:0] xy_product;

      x_product = $signed({1'b0, e2_co[pair]}) * $signed(e2_vx);
      y_product = $signed({1'b0, e2_co[pair]}) * $signed(e2_vy);
      xx_product = e2_co[pair] * e2_pxx;
      yy_product = e2_co[pair] * e2_pyy;
      xy_product = $signed({1'b0, e2_co[pair]}) * $signed(e2_pxy);

      e3_contribution_next[pair].co = e2_co[pair];
      e3_contribution_next[pair].cf = e2_cf[pair];
      e3_contribution_next[pair].cx = x_product[21:10];
      e3_contribution_next[pair].cy = y_product[21:10];
      e3_contribution_next[pair].cxx = xx_product[19:8];
      e3_contribution_next[pair].cyy = yy_product[19:8];
      e3_contribution_next[pair].cxy = xy_product[19:8];
    end
  end

  always_ff @(posedge both_clk) begin
    e3_contribution <= e3_contribution_next;
    e3_target <= e2_target;
  end

  // The issue stage is whole from the first edge of a step, so the first
  // fragment can leave in the read cycle and meet the neighbour's write cycle.
  // The odd-row pair is kept in its own register once the multipliers move on.
  always_ff @(posedge first_clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= e3_valid;
    end
  end

  always_ff @(posedge first_clk) begin
    d_contribution <= e3_contribution;
    d_target <= e3_target;
  end

  always_ff @(posedge second_clk) begin
    odd_contribution <= e3_contribution;
    odd_target <= e3_target;
  end

  // assemble the issue stage
  assign odd_in_multiplier = !write_phase && advanced;
  assign contribution = {odd_in_multiplier ? e3_contribution : odd_contribution, d_contribution};
  assign target = {odd_in_multiplier ? e3_target : odd_target, d_target};

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign local_need[slot] = target[slot].kind == KindLocal;
    assign fragment_need[slot] = target[slot].kind == KindNorth
                              || target[slot].kind == KindSouth
                              || target[slot].kind == KindCross;
    assign local_valid[slot] = local_issue && local_need[slot];
    assign local_addr[slot] = {target[slot].row[4:1], target[slot].col[4:1]};
    assign local_data[slot] = contribution[slot];
  end

  // Pick one fragment a cycle, lowest slot first, into the output register.
  // The register keeps the queue write paths of the transmitters short.
  assign fragment_drained = fragment_valid != 3'd0 && (fragment_valid & fragment_ready) != 3'd0;
  assign fragment_free = fragment_valid == 3'd0 || fragment_drained;
  assign pending = fragment_need & ~sent;
  assign eligible = d_valid && fragment_free ? pending : 4'd0;
  assign pick = eligible & (~eligible + 4'd1);

  always_comb begin
    pick_link = '0;
    pick_data = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (pick[slot]) begin
        pick_link[0] = target[slot].kind == KindNorth;
        pick_link[1] = target[slot].kind == KindSouth;
        pick_link[2] = target[slot].kind == KindCross;
        pick_data = {target[slot].route, target[slot].row, target[slot].col, contribution[slot]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fragment_valid <= '0;
    end else if (fragment_free) begin
      fragment_valid <= pick_link;
    end
  end

  always_ff @(posedge clk) begin
    if (pick != 4'd0) begin
      fragment_data <= pick_data;
    end
  end

  // Issue the local targets together, only when every bank they need has
  // no fragment in this write cycle.
  assign local_issue = write_phase && d_valid && !local_done && local_need != 4'd0
                    && (local_need & ~bank_free) == 4'd0;
  assign done_now = (pending & ~pick) == 4'd0
                 && (local_done || local_issue || local_need == 4'd0);
  assign busy = front_active || a_valid || r_valid || w_valid || c_valid
             || e1_valid || e2_valid || e3_valid || d_valid;
  assign go = busy && (!d_valid || done_now);
  assign finished = !busy && fragment_valid == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advanced <= 1'b0;
      sent <= '0;
      local_done <= 1'b0;
    end else begin
      advanced <= write_phase && go;
      if (write_phase && go) begin
        sent <= '0;
        local_done <= 1'b0;
      end else begin
        sent <= sent | pick;
        local_done <= local_done || local_issue;
      end
    end
  end

endmodule
