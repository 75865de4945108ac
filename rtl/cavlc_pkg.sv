// Types shared by the stage C modules
package cavlc_pkg;

  // Residual lists of a macroblock
  typedef enum logic [2:0] {
    LIST_LUMA_4X4 = 3'd0,
    LIST_LUMA_8X8 = 3'd1,
    LIST_LUMA_DC = 3'd2,
    LIST_LUMA_AC = 3'd3,
    LIST_CHROMA_DC = 3'd4,
    LIST_CHROMA_AC = 3'd5
  } list_kind_t;

  typedef struct packed {
    list_kind_t kind;
    logic comp;
    logic [3:0] block;
  } list_t;

  // Items on the way to the bit packer. RAW carries finished bits, right-aligned. The others carry
  // fields in their bits:
  //   TOKEN  TotalCoeff 4:0, TrailingOnes 6:5, nC class 9:7, trailing ones signs 12:10 (right-aligned)
  //   LEVEL  magnitude 15:0, sign 16, first level after fewer than 3 trailing ones 17, suffixLength 20:18
  //   ZEROS  run_before string 24:0, its length 29:25, total_zeros 33:30, TotalCoeff 37:34, chroma DC 38
  typedef enum logic [2:0] {
    ITEM_RAW = 3'd0,
    ITEM_TOKEN = 3'd1,
    ITEM_LEVEL = 3'd2,
    ITEM_ZEROS = 3'd3,
    ITEM_START = 3'd4,
    ITEM_ALIGN = 3'd5,
    ITEM_END = 3'd6
  } item_kind_t;

  typedef struct packed {
    item_kind_t kind;
    logic [5:0] length;
    logic [47:0] bits;
  } item_t;

endpackage
