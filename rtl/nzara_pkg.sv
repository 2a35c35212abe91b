// Shared sizes, operation format and bank map
package nzara_pkg;

  localparam int MAX_SPOTS = 16;
  localparam int SAMPLE_WIDTH = 16;
  localparam int BANKS = 8;
  localparam int QUEUE_DEPTH = 16;
  localparam int STREAMS = 4;

  // Quarter cycles from a quarter edge that takes a frame to the edge that
  // gives the geometry of that frame, and to the edge that gives its operation
  localparam int GEOMETRY_LATENCY = 5;
  localparam int LANE_LATENCY = 7;

  // Core cycles from a tag switch until the lanes and serializer hold no
  // operation of the old tag
  localparam int DRAIN_CYCLES = 4 * (LANE_LATENCY + 2) + 8;

  typedef struct packed {
    logic        tag;
    logic [4:0]  cell_y;
    logic [5:0]  cell_x;
    logic [7:0]  peak;
    logic [23:0] sum;
  } merge_op_t;

  typedef struct packed {
    logic [7:0]  peak;
    logic [23:0] sum;
  } cell_word_t;

  // Bank map, chosen by the queue model
  function automatic logic [2:0] bank_of(input logic [5:0] cell_x, input logic [4:0] cell_y);
    logic [2:0] bank;
    bank[2] = cell_x[2] ^ cell_y[1];
    bank[1] = cell_x[1] ^ cell_y[0] ^ cell_y[1] ^ cell_y[2];
    bank[0] = cell_x[0] ^ cell_y[2];
    return bank;
  endfunction

  function automatic logic [8:0] word_of(input logic tag, input logic [5:0] cell_x, input logic [4:0] cell_y);
    return {tag, cell_y, cell_x[5:3]};
  endfunction

endpackage
