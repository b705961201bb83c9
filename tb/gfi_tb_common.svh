localparam int MAX_SWEEPS = 8;
localparam int LINK_WORDS = 8192;
localparam int BEATS_PER_SWEEP = 2048;

logic [31:0] case_params [0:15];
logic [127:0] links_in [0:LINK_WORDS-1];
logic [255:0] moms_in [0:MAX_SWEEPS*BEATS_PER_SWEEP-1];
logic [255:0] expect_out [0:MAX_SWEEPS*BEATS_PER_SWEEP-1];
logic [127:0] links_after [0:MAX_SWEEPS*LINK_WORDS-1];

// link words of the whole machine as the bench currently holds them
logic [127:0] lattice [0:LINK_WORDS-1];

string case_name;
int case_sweeps;
int errors = 0;
longint unsigned prng_state;

// stops at once, so that nothing after the failing check runs
task automatic bench_fail(string msg);
  $display("BENCH FAIL: %s", msg);
  errors++;
  $fatal(1, "bench check failed");
endtask

function automatic int rand_below(int n);
  longint unsigned x;
  x = prng_state;
  x = x ^ (x << 13);
  x = x ^ (x >> 7);
  x = x ^ (x << 17);
  prng_state = x;
  if (n <= 1) return 0;
  return int'((x >> 11) % longint'(n));
endfunction

function automatic bit chance(int percent);
  return rand_below(100) < percent;
endfunction

task automatic seed_prng(int seed);
  prng_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h0000_0100_0000_01b3);
  if (prng_state == 0) prng_state = 1;
  void'(rand_below(2));
endtask

function automatic bit file_exists(string name);
  int fd;
  fd = $fopen(name, "r");
  if (fd == 0) return 0;
  $fclose(fd);
  return 1;
endfunction

// case files
task automatic load_case(string name);
  string dir;
  dir = {"tests/cases/", name, "/"};
  case_name = name;
  if (!file_exists({dir, "params.hex"}))
    bench_fail({"test case missing: ", dir, "params.hex"});
  $readmemh({dir, "params.hex"}, case_params);
  case_sweeps = int'(case_params[4]);
  if (case_sweeps < 1 || case_sweeps > MAX_SWEEPS)
    bench_fail($sformatf("case %s: sweep count %0d out of range", name, case_sweeps));
  foreach (expect_out[i]) expect_out[i] = '1;
  foreach (moms_in[i]) moms_in[i] = '1;
  if (!file_exists({dir, "links_in.hex"}) || !file_exists({dir, "moms_in.hex"}) ||
      !file_exists({dir, "stream_out.hex"}) || !file_exists({dir, "links_after.hex"}))
    bench_fail({"test case incomplete: ", dir});
  $readmemh({dir, "links_in.hex"}, links_in);
  $readmemh({dir, "moms_in.hex"}, moms_in);
  $readmemh({dir, "stream_out.hex"}, expect_out);
  $readmemh({dir, "links_after.hex"}, links_after);
  // a beat file that ends early leaves the fill value, whose kind 3 no real beat has
  if (moms_in[case_sweeps*BEATS_PER_SWEEP-1][255:254] == 2'd3 ||
      expect_out[case_sweeps*BEATS_PER_SWEEP-1][255:254] == 2'd3)
    bench_fail($sformatf("case %s: beat files shorter than %0d sweeps", name, case_sweeps));
  $display("case %s: grid %02h eps %06h c0 %06h c1 %06h, %0d sweeps", name, case_params[0][7:0],
           case_params[1][23:0], case_params[2][23:0], case_params[3][23:0], case_sweeps);
endtask

function automatic bit sweep_kind(int k);
  return case_params[5+k][1];
endfunction

function automatic bit sweep_parity(int k);
  return case_params[5+k][0];
endfunction

// link state before sweep k
task automatic lattice_before(int k);
  for (int i = 0; i < LINK_WORDS; i++)
    lattice[i] = (k == 0) ? links_in[i] : links_after[(k-1)*LINK_WORDS + i];
endtask

task automatic lattice_after(int k);
  for (int i = 0; i < LINK_WORDS; i++)
    lattice[i] = links_after[k*LINK_WORDS + i];
endtask

function automatic int beat_index(int k, int g, int p, int n);
  return ((k*4 + g)*8 + p)*64 + n;
endfunction

function automatic int word_index(int p, int mu, int word);
  return (p*4 + mu)*256 + word;
endfunction

// beat header
function automatic logic [1:0] hdr_kind(logic [255:0] b);
  return b[255:254];
endfunction

function automatic logic [2:0] hdr_partition(logic [255:0] b);
  return b[253:251];
endfunction

function automatic logic [1:0] hdr_mu(logic [255:0] b);
  return b[250:249];
endfunction

function automatic logic [6:0] hdr_site(logic [255:0] b);
  return b[248:242];
endfunction

function automatic logic [255:0] link_beat(int p, int mu, int site);
  logic [255:0] b;
  b = '0;
  b[255:254] = 2'd1;
  b[253:251] = 3'(p);
  b[250:249] = 2'(mu);
  b[248:242] = 7'(site);
  b[107:0] = lattice[word_index(p, mu, 2*site)][107:0];
  b[215:108] = lattice[word_index(p, mu, 2*site+1)][107:0];
  return b;
endfunction

// site coordinates inside the window
function automatic bit site_parity(logic [6:0] s);
  return s[0] ^ s[2] ^ s[4] ^ s[6];
endfunction

function automatic int site_group(logic [6:0] s);
  return {s[3], s[1]};
endfunction

// another site of the same group with the other parity
function automatic logic [6:0] flip_parity(logic [6:0] s);
  return s ^ 7'b0000001;
endfunction

// same parity, group g xor 2 (never the group that follows g)
function automatic logic [6:0] other_group(logic [6:0] s);
  return s ^ 7'b0001000;
endfunction

function automatic string beat_text(logic [255:0] b);
  return $sformatf("kind %0d p %0d mu %0d site %0d payload %054h", b[255:254], b[253:251], b[250:249],
                   b[248:242], b[215:0]);
endfunction
