// OPERATION IN A COLLECTOR
class Operation;
  int          id = 0;
  bit   [3:0]  warp = 0;
  bit   [2:0]  func = 0;
  bit          nsrc = 0;
  bit          flush = 0;
  bit   [7:0]  src0 = 0;
  bit   [7:0]  src1 = 0;
  bit   [7:0]  dst = 0;
  bit   [31:0] mask = 0;
  bit   [31:0] result [32];
  bit   [3:0]  requested = 0;              // bit 2*slot+half
  bit   [3:0]  returned = 0;
  int          returned_edge = 0;
  int          dispatch_edge = 0;
  int          load_edge = -1;             // left the dispatch queue
  bit          busy_dispatch = 0;          // sent to a busy collector on purpose
  int          directed = 0;               // row of the directed case file, else -1
endclass

// PACKET FROM THE SCHEDULER
class Packet;
  bit          is_config = 0;
  bit   [7:0]  address = 0;
  bit   [31:0] data = 0;
  bit          auto_warp = 0;
  bit          auto_regs = 0;
  bit   [3:0]  warp = 0;
  bit   [2:0]  func = 0;
  bit          nsrc = 0;
  bit   [7:0]  src0 = 0;
  bit   [7:0]  src1 = 0;
  bit   [7:0]  dst = 0;
  bit   [31:0] mask = 0;
  bit          busy_dispatch = 0;
  int          directed = -1;
  int          transfer_edge = -1;
endclass

// EXPECTED WRITE-PORT HALF OR RELEASE
class Expect;
  bit          dead = 0;                   // release of an operation without live threads
  bit          half = 0;
  bit          last = 0;                   // last live half, so the release comes with it
  Operation    op;
endclass

// OBSERVED SFU EVENTS OF ONE EDGE
class Observed;
  int          edge_ = 0;
  bit          has_wp = 0;
  bit   [3:0]  warp = 0;
  bit   [7:0]  register = 0;
  bit          half = 0;
  bit   [15:0] mask = 0;
  bit   [511:0] data = 0;
  bit          has_release = 0;
  bit   [3:0]  release_warp = 0;
  bit   [7:0]  release_register = 0;
  bit          wp_done = 0;
  bit          release_done = 0;
endclass

// BANK REQUEST WAITING FOR ITS RETURN
class Request;
  bit   [3:0]  warp = 0;
  bit          slot = 0;
  bit          half = 0;
  bit   [7:0]  register = 0;
  int          request_edge = 0;
  int          ready_edge = 0;
  Operation    op;
endclass

// FMA RESULT
class FmaResult;
  int          edge_ = 0;
  bit   [3:0]  warp = 0;
  bit   [7:0]  register = 0;
  bit          half = 0;
  bit   [15:0] mask = 0;
  bit   [511:0] data = 0;
endclass

// DISPATCH QUEUE ENTRY
class QueueEntry;
  int          transfer_edge = 0;
  bit          is_config = 0;
  int          credit = -1;                // CREDIT value, else -1
  Operation    op;
endclass
