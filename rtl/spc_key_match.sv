module spc_key_match #(
  parameter int N_KEYS = 16,
  parameter int KEY_WIDTH = 32,
  parameter int SET_WIDTH = 8,
  // 1: a written entry is compared one cycle after its write, from its stored key, and the head
  // is not ready for a check in that cycle (ports whose pins are far from the lock table)
  parameter bit LATE_WRITE = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  // keys: the next value of each key, and the keys that change at this clock edge; at most two
  // keys change in a cycle, to the values change_a and change_b
  input  logic [N_KEYS*KEY_WIDTH-1:0] keys_next,
  input  logic [N_KEYS-1:0]    change_a_hit,
  input  logic [KEY_WIDTH-1:0] change_a,
  input  logic [N_KEYS-1:0]    change_b_hit,
  input  logic [KEY_WIDTH-1:0] change_b,
  // the two entries of a skid buffer: the entry written at this clock edge (one-hot), the
  // written key, the stored keys, the pointer that selects the head entry before this clock
  // edge, and the pop that moves it at this edge
  input  logic [1:0]           entry_write,
  input  logic [KEY_WIDTH-1:0] in_key,
  input  logic [KEY_WIDTH-1:0] entry_key0,
  input  logic [KEY_WIDTH-1:0] entry_key1,
  input  logic                 head_sel,
  input  logic                 head_pop,
  output logic [N_KEYS-1:0]    key_match,
  output logic [N_KEYS-1:0]    set_match,
  output logic                 key_ready
);

  // registered comparisons of both skid entries with every key. A written entry is compared with
  // every next key, at its write or, with LATE_WRITE, in the next cycle; a stored entry is compared again only with a key that changes, by two
  // comparators for each entry, since the stored key does not change.
  logic [N_KEYS-1:0] in_key_match;
  logic [N_KEYS-1:0] in_set_match;
  logic [1:0]        change_a_key;
  logic [1:0]        change_a_set;
  logic [1:0]        change_b_key;
  logic [1:0]        change_b_set;
  logic [N_KEYS-1:0] key_match_q [2];
  logic [KEY_WIDTH-1:0] entry_key [2];

  assign entry_key[0] = entry_key0;
  assign entry_key[1] = entry_key1;
  logic [N_KEYS-1:0] set_match_q [2];

  // with LATE_WRITE, the entry written at the previous clock edge (fresh) is compared now with
  // every next key from its stored key; at most one entry is fresh, since one is written a cycle
  logic [1:0]           fresh_q;
  logic [1:0]           compare_write;
  logic [KEY_WIDTH-1:0] compare_key;

  if (LATE_WRITE) begin : g_late assign compare_write = fresh_q; assign compare_key = fresh_q[1] ? entry_key1 : entry_key0; end
  else begin : g_at_write assign compare_write = entry_write; assign compare_key = in_key; end

  always_comb begin
    for (int k = 0; k < N_KEYS; k++) begin
      in_key_match[k] = compare_key == keys_next[KEY_WIDTH*k +: KEY_WIDTH];
      in_set_match[k] = compare_key[SET_WIDTH-1:0] == keys_next[KEY_WIDTH*k +: SET_WIDTH];
    end
    for (int s = 0; s < 2; s++) begin
      change_a_key[s] = entry_key[s] == change_a;
      change_a_set[s] = entry_key[s][SET_WIDTH-1:0] == change_a[SET_WIDTH-1:0];
      change_b_key[s] = entry_key[s] == change_b;
      change_b_set[s] = entry_key[s][SET_WIDTH-1:0] == change_b[SET_WIDTH-1:0];
    end
  end

  // next comparisons of each entry
  logic [N_KEYS-1:0] key_next [2];
  logic [N_KEYS-1:0] set_next [2];
  logic [N_KEYS-1:0] head_key_q;
  logic [N_KEYS-1:0] head_set_q;
  logic              head_fresh_q;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < N_KEYS; k++) begin
        key_next[s][k] = key_match_q[s][k];
        set_next[s][k] = set_match_q[s][k];
        if (compare_write[s]) begin
          key_next[s][k] = in_key_match[k];
          set_next[s][k] = in_set_match[k];
        end else if (change_a_hit[k]) begin
          key_next[s][k] = change_a_key[s];
          set_next[s][k] = change_a_set[s];
        end else if (change_b_hit[k]) begin
          key_next[s][k] = change_b_key[s];
          set_next[s][k] = change_b_set[s];
        end
      end
    end
  end

  // the head entry's comparisons have a register of their own, loaded with the next comparisons
  // of the entry that is the head after this clock edge; the pop only selects between the two
  // entries, so the header check starts at this register, which sits beside the lock logic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        key_match_q[s] <= '0;
        set_match_q[s] <= '0;
      end
      head_key_q <= '0;
      head_set_q <= '0;
      fresh_q <= 2'b00;
      head_fresh_q <= 1'b0;
    end else begin
      fresh_q <= LATE_WRITE ? entry_write : 2'b00;
      head_fresh_q <= LATE_WRITE & (head_pop ? entry_write[~head_sel] : entry_write[head_sel]);
      for (int s = 0; s < 2; s++) begin
        key_match_q[s] <= key_next[s];
        set_match_q[s] <= set_next[s];
      end
      head_key_q <= head_pop ? key_next[~head_sel] : key_next[head_sel];
      head_set_q <= head_pop ? set_next[~head_sel] : set_next[head_sel];
    end
  end

  head_matches_entry: assert property (@(posedge clk) disable iff (!rst_n)
    (head_key_q == key_match_q[head_sel]) & (head_set_q == set_match_q[head_sel]));

  assign key_ready = ~head_fresh_q;
  assign key_match = head_key_q;
  assign set_match = head_set_q;

endmodule
