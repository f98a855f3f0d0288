// Treehopper-SQ package

package sq_pkg;

  // Field widths
  localparam int AddrWidth       = 45;
  localparam int MaskWidth       = 8;
  localparam int DataWidth       = 64;
  localparam int RobWidth        = 8;
  localparam int PcWidth         = 46;
  localparam int SsitIndexWidth  = 14;
  localparam int SsitEntryWidth  = 8;

  // Pipes and slots
  localparam int Slots       = 4;
  localparam int LoadPipes   = 3;
  localparam int StorePipes  = 2;

  // Cache write-to-read latency. A drained store leaves the search after the
  // loads that the cache could still miss it for have compared.
  localparam int CacheWriteLatency = 2;
  localparam int FreeDelay         = CacheWriteLatency + 2;
  localparam int SearchDelay       = FreeDelay + 2;

  // Drain buffer. The drain borrows load pipe 2's port while fewer than
  // DrainBorrowBelow of its entries are filled or in flight, so that it keeps
  // one store a cycle when every load of one parity forwards.
  localparam int DrainBufferDepth = 4;
  localparam int DrainBorrowBelow = 3;

  // Queue entries per broadcast copy of the search and check addresses
  localparam int BlockEntries = 16;

  // Clock groups by region
  localparam int GroupWest  = 0;
  localparam int GroupStore = 1;
  localparam int GroupLoad  = 2;
  localparam int GroupNorth = 3;

  localparam int LoadPipeGroup   = GroupWest;
  localparam int StoreInputGroup = GroupWest;
  localparam int DataGroup       = GroupWest;
  localparam int DrainGroup      = GroupWest;
  localparam int StoreArrayGroup = GroupStore;
  localparam int ViolationGroup  = GroupLoad;
  localparam int LoadArrayGroup  = GroupLoad;
  localparam int RenameGroup     = GroupNorth;
  localparam int RegisterGroup   = GroupNorth;

  // Group balance. SQ entries below SqWestEntries and the copies of the
  // first SqWestBlocks blocks join the west group, and SQ entries from
  // SqEastEntries up join the LQ group beside them. LQ entries from
  // LqEastEntries up and the blocks from LqEastBlocks up join the north and
  // east group. Retune these after synthesis to keep every group near 25% of
  // the flops, the register-port flops counted with group 3.
  localparam int SqWestEntries = 16;
  localparam int SqEastEntries = 43;
  localparam int SqWestBlocks  = 1;
  localparam int LqEastEntries = 31;
  localparam int LqEastBlocks  = 4;

  function automatic int sq_entry_group(int index);
    if (index < SqWestEntries) begin
      return GroupWest;
    end
    if (index >= SqEastEntries) begin
      return GroupLoad;
    end
    return GroupStore;
  endfunction

  function automatic int sq_block_group(int block);
    return (block < SqWestBlocks) ? GroupWest : GroupStore;
  endfunction

  function automatic int lq_entry_group(int index);
    return (index < LqEastEntries) ? GroupLoad : GroupNorth;
  endfunction

  function automatic int lq_block_group(int block);
    return (block < LqEastBlocks) ? GroupLoad : GroupNorth;
  endfunction

  // Queue positions: an entry index below the depth, with a wrap bit above
  // it. The functions take positions of any width up to PositionMaxWidth.
  localparam int PositionMaxWidth = 9;
  typedef logic [PositionMaxWidth-1:0] any_position_t;

  function automatic logic position_older(any_position_t a, any_position_t b, int index_width);
    any_position_t index_mask;
    index_mask = (any_position_t'(1) << index_width) - any_position_t'(1);
    if (a[index_width] == b[index_width]) begin
      return (a & index_mask) < (b & index_mask);
    end
    // Equal indexes with different wraps lie a full queue apart, and the
    // one compared is then the older, as the head of a full queue is
    return (a & index_mask) >= (b & index_mask);
  endfunction

  function automatic any_position_t position_advance(any_position_t pos, int count, int index_width, int depth);
    any_position_t index_mask;
    any_position_t wrap;
    any_position_t sum;
    index_mask = (any_position_t'(1) << index_width) - any_position_t'(1);
    wrap       = pos & ~index_mask;
    sum        = (pos & index_mask) + any_position_t'(count);
    if (sum >= any_position_t'(depth)) begin
      return (wrap ^ (any_position_t'(1) << index_width)) | (sum - any_position_t'(depth));
    end
    return wrap | sum;
  endfunction

endpackage
