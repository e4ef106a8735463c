module spc_key_match #(
  parameter int N_KEYS = 16,
  parameter int KEY_WIDTH = 32,
  parameter int SET_WIDTH = 8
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
  // written key, the stored keys, and the pointer that selects the head entry
  input  logic [1:0]           entry_write,
  input  logic [KEY_WIDTH-1:0] in_key,
  input  logic [KEY_WIDTH-1:0] entry_key0,
  input  logic [KEY_WIDTH-1:0] entry_key1,
  input  logic                 head_sel,
  output logic [N_KEYS-1:0]    key_match,
  output logic [N_KEYS-1:0]    set_match
);

  // registered comparisons of both skid entries with every key. A written entry is compared with
  // every next key; a stored entry is compared again only with a key that changes, by two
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

  always_comb begin
    for (int k = 0; k < N_KEYS; k++) begin
      in_key_match[k] = in_key == keys_next[KEY_WIDTH*k +: KEY_WIDTH];
      in_set_match[k] = in_key[SET_WIDTH-1:0] == keys_next[KEY_WIDTH*k +: SET_WIDTH];
    end
    for (int s = 0; s < 2; s++) begin
      change_a_key[s] = entry_key[s] == change_a;
      change_a_set[s] = entry_key[s][SET_WIDTH-1:0] == change_a[SET_WIDTH-1:0];
      change_b_key[s] = entry_key[s] == change_b;
      change_b_set[s] = entry_key[s][SET_WIDTH-1:0] == change_b[SET_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        key_match_q[s] <= '0;
        set_match_q[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        for (int k = 0; k < N_KEYS; k++) begin
          if (entry_write[s]) begin
            key_match_q[s][k] <= in_key_match[k];
            set_match_q[s][k] <= in_set_match[k];
          end else if (change_a_hit[k]) begin
            key_match_q[s][k] <= change_a_key[s];
            set_match_q[s][k] <= change_a_set[s];
          end else if (change_b_hit[k]) begin
            key_match_q[s][k] <= change_b_key[s];
            set_match_q[s][k] <= change_b_set[s];
          end
        end
      end
    end
  end

  assign key_match = key_match_q[head_sel];
  assign set_match = set_match_q[head_sel];

endmodule
