// Bench records

typedef struct packed {
  logic [127:0] data;
  logic [1:0]   sub;
  logic         sof;
  logic         eol;
} beat_t;

typedef struct packed {
  beat_t beat;
  int    frame;
  int    index;
} in_beat_t;

// Committed configuration
class sfg_config;
  int              width;
  int              height;
  bit              loop_en;
  int              kp;
  int              ki;
  longint unsigned inc_nom;
  longint unsigned inc_min;
  longint unsigned inc_max;
  int              coef[4][3][16];

  function new();
    width = 3840;
    height = 2160;
    loop_en = 1'b0;
    kp = 0;
    ki = 0;
    inc_nom = 64'h01E5_1423;
    inc_min = 64'd1;
    inc_max = 64'hFFFF_FFFF;
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < 3; c++)
        for (int j = 0; j < 16; j++)
          coef[p][c][j] = (j == 6) ? 1024 : 0;
  endfunction

  function sfg_config copy();
    sfg_config result;
    result = new();
    result.width = width;
    result.height = height;
    result.loop_en = loop_en;
    result.kp = kp;
    result.ki = ki;
    result.inc_nom = inc_nom;
    result.inc_min = inc_min;
    result.inc_max = inc_max;
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < 3; c++)
        for (int j = 0; j < 16; j++)
          result.coef[p][c][j] = coef[p][c][j];
    return result;
  endfunction
endclass

// Input frame and its expected output
class frame_rec;
  int         id;
  int         width;
  int         height;
  bit [29:0]  pixel[];
  in_beat_t   inbeats[$];
  sfg_config  cand[$];
  beat_t      expect0[$];
  beat_t      expect1[$];
  int         beats_out;
  bit [1:0]   alive;
  frame_rec   follow;
endclass

// Stored subframe
class subframe;
  int           id;
  int           index;
  int           frame;
  logic [127:0] data[$];
  bit           eol[$];

  function int beats();
    return data.size();
  endfunction
endclass

// Accepted subframe
class fetch_rec;
  subframe sf;
  int      beats_in;
  int      halves_done;
  int      halves_released;
  bit      dead;
  bit      probe;
  bit      empty;
endclass

// Subframe due at a token
class show_exp;
  fetch_rec rec;
  int       token;
  realtime  token_time;
  int       extra;
  int       edges_after;
endclass

// Fetch stream item
class fetch_item;
  subframe sf;
  int      first;
  int      last;
  int      pct;
  bit      late;
  int      token;
  longint  start_cycle;
  bit      early;
  bit      probe;
endclass
