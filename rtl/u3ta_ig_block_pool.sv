// ----------------------------------------------------------------------------
// u3ta_ig_block_pool.sv
// Data block bitmaps, owners and next-block links
// ----------------------------------------------------------------------------

module u3ta_ig_block_pool
  import u3ta_pkg::*;
(
  input  logic [ADAPTERS-1:0]      adapter_clock,
  input  logic                     reset_n,
  input  logic [ADAPTERS-1:0]      clear,

  input  logic                     allocate_valid,
  input  logic [6:0]               allocate_block,
  input  logic [4:0]               allocate_owner,
  input  logic                     allocate_link,
  input  logic [6:0]               allocate_previous,

  input  logic                     release_valid,
  input  logic [6:0]               release_entry,

  input  logic [6:0]               lookup_block,
  output logic [6:0]               lookup_next,

  output logic [ADAPTERS-1:0][4:0] free_block,
  output logic [4:0]               release_blocks,
  output logic [ADAPTERS-1:0]      allocated
);

  localparam int PER_ADAPTER = BLOCKS / ADAPTERS;

  logic [BLOCKS-1:0][6:0] link;
  logic [BLOCKS-1:0]      freed_all;

  assign lookup_next = link[lookup_block];

  // A packet owns 16 blocks at most.
  always_comb begin
    release_blocks = '0;
    for (int block = 0; block < BLOCKS; block++) begin
      release_blocks = release_blocks + 5'(freed_all[block]);
    end
  end

  for (genvar adapter = 0; adapter < ADAPTERS; adapter++) begin : g_adapter
    logic [PER_ADAPTER-1:0]      bitmap;
    logic [PER_ADAPTER-1:0][4:0] owner;
    logic [PER_ADAPTER-1:0][6:0] next;
    logic [PER_ADAPTER-1:0]      freed;
    logic [4:0]                  first_free;
    logic                        allocate_here;
    logic                        link_here;

    assign allocate_here = allocate_valid && allocate_block[6:5] == 2'(adapter);
    assign link_here     = allocate_valid && allocate_link && allocate_previous[6:5] == 2'(adapter);

    // Owner match frees every block of the released entry in one cycle.
    always_comb begin
      for (int block = 0; block < PER_ADAPTER; block++) begin
        freed[block] = release_valid
                    && release_entry[6:5] == 2'(adapter)
                    && bitmap[block]
                    && owner[block] == release_entry[4:0];
      end
    end

    always_comb begin
      first_free = '0;
      for (int block = PER_ADAPTER - 1; block >= 0; block--) begin
        if (!bitmap[block]) begin
          first_free = 5'(block);
        end
      end
    end

    always_ff @(posedge adapter_clock[adapter]) begin
      if (!reset_n || clear[adapter]) begin
        bitmap <= '0;
      end else begin
        for (int block = 0; block < PER_ADAPTER; block++) begin
          if (allocate_here && allocate_block[4:0] == 5'(block)) begin
            bitmap[block] <= 1'b1;
          end else if (freed[block]) begin
            bitmap[block] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge adapter_clock[adapter]) begin
      if (allocate_here) begin
        owner[allocate_block[4:0]] <= allocate_owner;
      end
      if (link_here) begin
        next[allocate_previous[4:0]] <= allocate_block;
      end
    end

    assign free_block[adapter] = first_free;
    assign allocated[adapter]  = |bitmap;
    assign link[PER_ADAPTER * adapter +: PER_ADAPTER]      = next;
    assign freed_all[PER_ADAPTER * adapter +: PER_ADAPTER] = freed;
  end

endmodule
