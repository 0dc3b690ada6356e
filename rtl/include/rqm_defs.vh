// Shared sizes and field positions of the receive queue manager.
`ifndef RQM_DEFS_VH
`define RQM_DEFS_VH

// SIZES
`define RQM_PORTS          4
`define RQM_CLASSES        2
`define RQM_VOQS           32      // input x output x class
`define RQM_CELL_BITS      14      // 16,384 cells
`define RQM_CELLS          16384
`define RQM_WORD_BITS      5       // 32 words of 12 bytes per cell
`define RQM_ADDR_BITS      19      // {cell, word}
`define RQM_DATA_BITS      96
`define RQM_SPARE_BITS     4
`define RQM_SRAM_BITS      108     // 96 data + 4 spare + 8 check
`define RQM_MAX_CELLS      24      // 9,022-byte frame
`define RQM_MAX_FRAME      9022    // bytes with FCS, one 802.1Q tag
`define RQM_MIN_FRAME      64

// FRAME WORD STREAM
// Byte k of a 12-byte word, in wire order, sits in data[8k+7:8k].
`define RQM_BYTE(k)        (8*(k)+7):(8*(k))

// DESCRIPTOR WORD (word 0 of the head cell)
`define DESC_LENGTH        13:0    // bytes, FCS excluded
`define DESC_CELLS         18:14   // cells in the chain, 1 to 24
`define DESC_INPUT         20:19
`define DESC_OUTPUT        22:21
`define DESC_CLASS         24:23
`define DESC_STATUS        31:25   // copy of the fragment status byte, bits 6:0
`define DESC_DEADLINE      63:32   // time T, bunch crossings
`define DESC_ARRIVAL       95:64   // time T, bunch crossings

// FRAGMENT STATUS BITS (fragment header byte 2)
`define STATUS_SYNC_MISMATCH  0
`define STATUS_HOLDOVER       1
`define STATUS_SYNC_NOT_DONE  2
`define STATUS_LIFETIME_CLAMP 3

// VOQ NUMBER {input, output, class}, 6 bits in the tables
`define VOQ_BITS           6
`define VOQ_CLASS          0
`define VOQ_OUTPUT         2:1
`define VOQ_INPUT          4:3

// CROSSING FIFO ENTRIES are {check, data}, data in the low bits

// ENQUEUE REQUEST, cell writer to queue manager (57 data bits, Hsiao 64,57)
`define ENQ_DATA_BITS      57
`define ENQ_CHECK_BITS     7
`define ENQ_HEAD           13:0
`define ENQ_TAIL           27:14
`define ENQ_CELLS          32:28
`define ENQ_VOQ            38:33
`define ENQ_DEADLINE_TICK  54:39   // deadline T bits 21:6
`define ENQ_DISCARD        55      // 1: return the chain to the free list
`define ENQ_SPARE          56
`define ENQ_CHECK          63:57

// FREE REQUEST, egress reader to queue manager (33 data bits, Hsiao 40,33)
`define FREE_DATA_BITS     33
`define FREE_CHECK_BITS    7
`define FREE_HEAD          13:0
`define FREE_TAIL          27:14
`define FREE_CELLS         32:28
`define FREE_CHECK         39:33

// PREFETCH ENTRY, queue manager to cell writer (14 data bits, Hsiao 20,14)
`define PREFETCH_DATA_BITS 14
`define PREFETCH_CHECK_BITS 6
`define PREFETCH_CELL      13:0
`define PREFETCH_CHECK     19:14

// CELL LIST ENTRY, queue manager to egress reader (16 data bits, Hsiao 22,16)
`define LIST_DATA_BITS     16
`define LIST_CHECK_BITS    6
`define LIST_CELL          13:0
`define LIST_FIRST         14
`define LIST_LAST          15
`define LIST_CHECK         21:16

// TIME BASE
`define TIME_BITS          32      // T counts bunch crossings
`define TICK_SHIFT         6       // one wheel tick is 64 crossings
`define TICK_BITS          16      // deadline tick kept in the tables
`define L0_SLOTS           512
`define L1_SLOTS           128
`define L1_SLOT_TICKS      256

// TRIGGER HISTORY ENTRY (29 data bits, Hsiao 36,29)
`define HISTORY_EVENT_HIGH 13:0    // event number bits 23:10
`define HISTORY_BUNCH      25:14
`define HISTORY_TRUSTED    28:26   // trusted flag, stored three times

`endif
