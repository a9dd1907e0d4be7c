// Packet header encoder: tag trees over the leaves of a closed precinct
//
// For each band the leaves are read twice from the precinct's state memory. The first pass builds the
// node minima of both tag trees bottom-up, the second walks each leaf's path from the root and turns it
// into up to three bit fields (inclusion, zero bit-planes, and the pass, Lblock and length bits) for the
// packer. Node positions are fixed on 4x4, 2x2 and 1x1 levels above the 8x8 leaf grid, and the walk starts
// at the level where the band's grid becomes 1x1, which gives the tree of the standard for any grid.
module ra_header_encoder (
  input  logic              clk,
  input  logic              rst,
  input  logic              restart,

  // precinct to encode, held while it is encoded
  input  logic              start,
  input  logic [1:0]        band_last,
  input  logic [2:0][2:0]   rows_last,
  input  logic [2:0][2:0]   columns_last,
  input  logic              any_included,

  // leaf reads, data 2 cycles after the read
  output logic              leaf_read,
  output logic [7:0]        leaf_address,
  input  logic [16:0]       leaf_data,

  // fields to the packer, most significant bit first
  output logic              field_valid,
  output logic [21:0]       field_value,
  output logic [4:0]        field_length,
  output logic              field_final,
  input  logic              field_ready
);

  typedef enum logic [2:0] {
    ENCODE_IDLE,
    ENCODE_PREFIX,
    ENCODE_MINIMA,
    ENCODE_MINIMA_DRAIN,
    ENCODE_LEAF_READ,
    ENCODE_LEAF_DATA
  } encode_state_t;

  encode_state_t state;
  logic [1:0]    band;
  logic [2:0]    row;
  logic [2:0]    column;
  logic [2:0]    row_last;
  logic [2:0]    column_last;
  logic          last_leaf;
  logic          last_band;

  assign last_leaf = row == row_last && column == column_last;
  assign last_band = band == band_last;

  // Grid and root level of the band, registered when the band starts
  logic       band_load;
  logic [1:0] band_next;
  logic [2:0] extent_next;
  logic       active1;
  logic       active2;
  logic       active3;

  assign band_next = state == ENCODE_IDLE ? 2'd0 : band + 2'd1;
  assign extent_next = rows_last[band_next] > columns_last[band_next] ? rows_last[band_next]
                                                                       : columns_last[band_next];

  always_ff @(posedge clk) begin
    if (band_load) begin
      row_last <= rows_last[band_next];
      column_last <= columns_last[band_next];
      active1 <= extent_next != 3'd0;
      active2 <= extent_next[2:1] != 2'd0;
      active3 <= extent_next[2];
    end
  end

  // Field stage: up to three fields of one leaf
  logic              stage_valid;
  logic [1:0]        stage_index;
  logic [1:0]        stage_count;
  logic              stage_final;
  logic [2:0][21:0]  stage_value;
  logic [2:0][4:0]   stage_length;
  logic              stage_free;
  logic              stage_done;

  assign field_valid = stage_valid;
  assign field_value = stage_value[stage_index];
  assign field_length = stage_length[stage_index];
  assign stage_done = stage_valid && field_ready && stage_index == stage_count;
  assign field_final = stage_final && stage_index == stage_count;
  assign stage_free = !stage_valid || stage_done;

  // Leaf read pipeline
  logic       read_pending1;
  logic       read_pending2;
  logic [3:0] pending_node1;
  logic [3:0] node1;
  logic [1:0] node2;
  logic       issue;

  assign issue = state == ENCODE_MINIMA || state == ENCODE_LEAF_READ;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      leaf_read <= 1'b0;
      read_pending1 <= 1'b0;
      read_pending2 <= 1'b0;
    end else begin
      leaf_read <= issue;
      read_pending1 <= leaf_read;
      if (read_pending1) begin
        read_pending2 <= 1'b1;
      end else if (state != ENCODE_LEAF_DATA || stage_free) begin
        read_pending2 <= 1'b0;
      end
    end
  end

  // In the leaf pass the read data stays in the memory's output register until the next read, so a leaf
  // waits there while the field stage is full. The next leaf is read only after it has been consumed.
  always_ff @(posedge clk) begin
    if (issue) begin
      leaf_address <= {band, row, column};
    end
    if (leaf_read) begin
      pending_node1 <= {leaf_address[5:4], leaf_address[2:1]};
    end
    if (read_pending1) begin
      node1 <= pending_node1;
    end
  end

  // Leaf word
  logic        leaf_included;
  logic [3:0]  leaf_zbp;
  logic [11:0] leaf_length;

  assign leaf_included = leaf_data[16];
  assign leaf_zbp = leaf_data[15:12];
  assign leaf_length = leaf_data[11:0];

  // Tree nodes: level 1 is 4x4, level 2 is 2x2, level 3 is the single root
  logic [15:0]      inclusion_value1;
  logic [3:0]       inclusion_value2;
  logic             inclusion_value3;
  logic [15:0][3:0] zbp_value1;
  logic [3:0][3:0]  zbp_value2;
  logic [3:0]       zbp_value3;
  logic [15:0]      visited1;
  logic [3:0]       visited2;
  logic             visited3;
  logic [15:0]      known1;
  logic [3:0]       known2;
  logic             known3;

  assign node2 = {node1[3], node1[1]};

  logic       path_inclusion1;
  logic       path_inclusion2;
  logic [3:0] path_zbp1;
  logic [3:0] path_zbp2;

  assign path_inclusion1 = inclusion_value1[node1];
  assign path_inclusion2 = inclusion_value2[node2];
  assign path_zbp1 = zbp_value1[node1];
  assign path_zbp2 = zbp_value2[node2];

  // Minima pass
  logic       leaf_exclusion;
  logic [3:0] leaf_zbp_value;
  logic       minimum_update;

  assign leaf_exclusion = !leaf_included;
  assign leaf_zbp_value = leaf_included ? leaf_zbp : 4'd0;
  assign minimum_update = read_pending2 && (state == ENCODE_MINIMA || state == ENCODE_MINIMA_DRAIN);

  // Inclusion walk from the root. A visited node keeps its value as its lower bound, and below a node of
  // value 1 every node has value 1 and emits nothing.
  logic [3:0] inclusion_bits;
  logic [2:0] inclusion_length;

  always_comb begin
    logic low;
    low = 1'b0;
    inclusion_bits = '0;
    inclusion_length = '0;
    if (active3) begin
      if (visited3) begin
        low = inclusion_value3;
      end else if (!low) begin
        inclusion_bits = {inclusion_bits[2:0], !inclusion_value3};
        inclusion_length = inclusion_length + 3'd1;
        low = inclusion_value3;
      end
    end
    if (active2) begin
      if (visited2[node2]) begin
        low = path_inclusion2;
      end else if (!low) begin
        inclusion_bits = {inclusion_bits[2:0], !path_inclusion2};
        inclusion_length = inclusion_length + 3'd1;
        low = path_inclusion2;
      end
    end
    if (active1) begin
      if (visited1[node1]) begin
        low = path_inclusion1;
      end else if (!low) begin
        inclusion_bits = {inclusion_bits[2:0], !path_inclusion1};
        inclusion_length = inclusion_length + 3'd1;
        low = path_inclusion1;
      end
    end
    if (!low) begin
      inclusion_bits = {inclusion_bits[2:0], leaf_included};
      inclusion_length = inclusion_length + 3'd1;
    end
  end

  // Zero bit-plane walk, run to the leaf's value. An unknown node emits (value - parent value) zeros and a
  // one, and known nodes form a prefix of the path. Counted from the end of the field, the one of the
  // unknown node on level l then sits at l + leaf value - node value, so all positions come at once.
  logic [21:0] zbp_bits;
  logic [4:0]  zbp_length;

  always_comb begin
    logic       unknown1;
    logic       unknown2;
    logic       unknown3;
    logic [4:0] position1;
    logic [4:0] position2;
    logic [4:0] position3;
    unknown1 = active1 && !known1[node1];
    unknown2 = active2 && !known2[node2];
    unknown3 = active3 && !known3;
    position1 = 5'd1 + 5'(leaf_zbp) - 5'(path_zbp1);
    position2 = 5'd2 + 5'(leaf_zbp) - 5'(path_zbp2);
    position3 = 5'd3 + 5'(leaf_zbp) - 5'(zbp_value3);
    zbp_bits = 22'd1;
    if (unknown1) begin
      zbp_bits[position1] = 1'b1;
    end
    if (unknown2) begin
      zbp_bits[position2] = 1'b1;
    end
    if (unknown3) begin
      zbp_bits[position3] = 1'b1;
    end
    if (!unknown1) begin
      zbp_length = active1 ? position1 : 5'd1 + 5'(leaf_zbp);
    end else if (!unknown2) begin
      zbp_length = active2 ? position2 : 5'd2 + 5'(leaf_zbp);
    end else if (!unknown3) begin
      zbp_length = active3 ? position3 : 5'd3 + 5'(leaf_zbp);
    end else begin
      zbp_length = 5'd4 + 5'(leaf_zbp);
    end
  end

  // Pass count (one pass, a 0), Lblock comma code and the length in max(3, nb) bits
  logic [3:0]  length_bits;
  logic [3:0]  length_width;
  logic [21:0] tail_bits;
  logic [4:0]  tail_length;

  always_comb begin
    length_bits = 4'd0;
    for (int b = 0; b < 12; b++) begin
      if (leaf_length[b]) begin
        length_bits = 4'(b + 1);
      end
    end
    length_width = length_bits < 4'd3 ? 4'd3 : length_bits;
    tail_bits = {10'd0, leaf_length};
    for (int b = 4; b < 22; b++) begin
      if (5'(b) > 5'(length_width) && 5'(b) < 5'(length_width) * 5'd2 - 5'd2) begin
        tail_bits[b] = 1'b1;
      end
    end
    tail_length = 5'(length_width) * 5'd2 - 5'd1;
  end

  // Encoder control
  logic leaf_consume;

  assign leaf_consume = state == ENCODE_LEAF_DATA && read_pending2 && stage_free;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      state <= ENCODE_IDLE;
      band <= 2'd0;
      row <= 3'd0;
      column <= 3'd0;
    end else begin
      case (state)
        ENCODE_IDLE: begin
          if (start) begin
            band <= 2'd0;
            row <= 3'd0;
            column <= 3'd0;
            state <= ENCODE_PREFIX;
          end
        end
        ENCODE_PREFIX: begin
          if (stage_free && any_included) begin
            state <= ENCODE_MINIMA;
          end else if (stage_free) begin
            state <= ENCODE_IDLE;
          end
        end
        ENCODE_MINIMA: begin
          if (last_leaf) begin
            row <= 3'd0;
            column <= 3'd0;
            state <= ENCODE_MINIMA_DRAIN;
          end else if (column == column_last) begin
            row <= row + 3'd1;
            column <= 3'd0;
          end else begin
            column <= column + 3'd1;
          end
        end
        ENCODE_MINIMA_DRAIN: begin
          if (!leaf_read && !read_pending1) begin
            state <= ENCODE_LEAF_READ;
          end
        end
        ENCODE_LEAF_READ: begin
          state <= ENCODE_LEAF_DATA;
        end
        default: begin
          if (leaf_consume) begin
            if (!last_leaf) begin
              if (column == column_last) begin
                row <= row + 3'd1;
                column <= 3'd0;
              end else begin
                column <= column + 3'd1;
              end
              state <= ENCODE_LEAF_READ;
            end else if (!last_band) begin
              band <= band + 2'd1;
              row <= 3'd0;
              column <= 3'd0;
              state <= ENCODE_MINIMA;
            end else begin
              state <= ENCODE_IDLE;
            end
          end
        end
      endcase
    end
  end

  logic band_start;

  assign band_load = (state == ENCODE_IDLE && start) || (leaf_consume && last_leaf && !last_band);
  assign band_start = (state == ENCODE_PREFIX && stage_free && any_included)
                      || (leaf_consume && last_leaf && !last_band);

  // Tree state
  always_ff @(posedge clk) begin
    if (band_start) begin
      inclusion_value1 <= '1;
      inclusion_value2 <= '1;
      inclusion_value3 <= 1'b1;
      zbp_value1 <= '1;
      zbp_value2 <= '1;
      zbp_value3 <= 4'hF;
      visited1 <= '0;
      visited2 <= '0;
      visited3 <= 1'b0;
      known1 <= '0;
      known2 <= '0;
      known3 <= 1'b0;
    end else if (minimum_update) begin
      inclusion_value1[node1] <= path_inclusion1 & leaf_exclusion;
      inclusion_value2[node2] <= path_inclusion2 & leaf_exclusion;
      inclusion_value3 <= inclusion_value3 & leaf_exclusion;
      if (leaf_zbp_value < path_zbp1) begin
        zbp_value1[node1] <= leaf_zbp_value;
      end
      if (leaf_zbp_value < path_zbp2) begin
        zbp_value2[node2] <= leaf_zbp_value;
      end
      if (leaf_zbp_value < zbp_value3) begin
        zbp_value3 <= leaf_zbp_value;
      end
    end else if (leaf_consume) begin
      visited1[node1] <= visited1[node1] | active1;
      visited2[node2] <= visited2[node2] | active2;
      visited3 <= visited3 | active3;
      if (leaf_included) begin
        known1[node1] <= known1[node1] | active1;
        known2[node2] <= known2[node2] | active2;
        known3 <= known3 | active3;
      end
    end
  end

  // Field stage
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      stage_valid <= 1'b0;
      stage_index <= 2'd0;
    end else if (state == ENCODE_PREFIX && stage_free) begin
      stage_valid <= 1'b1;
      stage_index <= 2'd0;
    end else if (leaf_consume) begin
      stage_valid <= 1'b1;
      stage_index <= 2'd0;
    end else if (stage_done) begin
      stage_valid <= 1'b0;
    end else if (stage_valid && field_ready) begin
      stage_index <= stage_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ENCODE_PREFIX && stage_free) begin
      stage_count <= 2'd0;
      stage_final <= !any_included;
      stage_value[0] <= {21'd0, any_included};
      stage_length[0] <= 5'd1;
    end else if (leaf_consume) begin
      stage_count <= leaf_included ? 2'd2 : 2'd0;
      stage_final <= last_leaf && last_band;
      stage_value[0] <= {18'd0, inclusion_bits};
      stage_length[0] <= {2'd0, inclusion_length};
      stage_value[1] <= zbp_bits;
      stage_length[1] <= zbp_length;
      stage_value[2] <= tail_bits;
      stage_length[2] <= tail_length;
    end
  end

endmodule
