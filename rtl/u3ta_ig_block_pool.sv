// ----------------------------------------------------------------------------
// u3ta_ig_block_pool.sv
// Data block bitmaps, owners and next-block links
// ----------------------------------------------------------------------------

module u3ta_ig_block_pool
  import u3ta_pkg::*;
(
  input  logic                     clock_free,
  input  logic [ADAPTERS-1:0]      adapter_clock,
  input  logic [ADAPTERS-1:0]      adapter_open,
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

  // The flag is a bit, so it starts at 0 in simulation even when every
  // register starts at a random value. The checks wait for the first reset.
  bit reset_seen;

  always_ff @(posedge clock_free) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar adapter = 0; adapter < ADAPTERS; adapter++) begin : g_adapter
    logic [PER_ADAPTER-1:0]      bitmap;
    logic [PER_ADAPTER-1:0]      bitmap_next;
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

    always_comb begin
      bitmap_next = bitmap;
      if (clear[adapter]) begin
        bitmap_next = '0;
      end else begin
        for (int block = 0; block < PER_ADAPTER; block++) begin
          if (allocate_here && allocate_block[4:0] == 5'(block)) begin
            bitmap_next[block] = 1'b1;
          end else if (freed[block]) begin
            bitmap_next[block] = 1'b0;
          end
        end
      end
    end

    always_ff @(posedge adapter_clock[adapter]) begin
      if (!reset_n) begin
        bitmap <= '0;
      end else begin
        bitmap <= bitmap_next;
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

    // Checks against the adapter gate. Owners and links change only by their
    // writes, so the writes stand for their next values.
    always_ff @(posedge clock_free) begin
      if (reset_n && reset_seen) begin
        assert (adapter_open[adapter] || !clear[adapter]);
        assert (adapter_open[adapter] || bitmap_next === bitmap);
        assert (adapter_open[adapter] || !(allocate_here || link_here));
      end
    end
  end

endmodule
