// ============================================================================
// lvd_model.h: reference model types and entry points
// ============================================================================

#ifndef LVD_MODEL_H
#define LVD_MODEL_H

#include <stdint.h>

// ----------------------------------------------------------------------------
// Sizes
// ----------------------------------------------------------------------------

#define LVD_STATES         64
#define LVD_LIST           4
#define LVD_K_MIN          24
#define LVD_K_MAX          80
#define LVD_BUFFER_MAX     (3 * LVD_K_MAX)
#define LVD_E_MAX          1920
#define LVD_SOFT_LIMIT     15
#define LVD_MARGIN_LIMIT   31
#define LVD_METRIC_SPREAD  405
#define LVD_ACC_MIN        (-512)
#define LVD_ACC_MAX        511

// ----------------------------------------------------------------------------
// Result
// ----------------------------------------------------------------------------

enum {
    LVD_ERROR_NONE    = 0,
    LVD_ERROR_K       = 1,
    LVD_ERROR_ECODE   = 2,
    LVD_ERROR_FRAMING = 3
};

typedef struct {
    uint64_t info;
    unsigned tag;
    unsigned pass;
    unsigned rank;
    unsigned dist;
    unsigned engine;
    unsigned error;
    unsigned k;
} lvd_result;

// 128-bit vector word, w[0] holds bits 31:0
typedef struct {
    uint32_t w[4];
} lvd_word;

// ----------------------------------------------------------------------------
// Decoder statistics
// ----------------------------------------------------------------------------

typedef struct {
    long candidates;
    long first_pass_ties;
    long end_state_ties;
    long window_ties;
    long list_ties;
    long max_spread;
    long range_violations;
} lvd_stats;

extern lvd_stats lvd_stat;

// ----------------------------------------------------------------------------
// Code and rate matching
// ----------------------------------------------------------------------------

int      lvd_e_of_ecode(int ecode);
int      lvd_shift(int k, int e);
unsigned lvd_crc16(const uint8_t *bits, int count);
void     lvd_attach_crc(uint8_t *c, int k, unsigned mask);
int      lvd_crc_matches(const uint8_t *c, int k, unsigned mask);
void     lvd_encode(const uint8_t *c, int k, uint8_t code[3][LVD_K_MAX]);
int      lvd_interleave_position(int i, int k);
int      lvd_interleave_brute(int i, int k);
void     lvd_rate_match(const uint8_t *c, int k, int e, uint8_t *sent);

// ----------------------------------------------------------------------------
// Top and engine
// ----------------------------------------------------------------------------

int      lvd_sat(int value, int low, int high);
void     lvd_derate(const int *llr, int e, int k, int *acc);
void     lvd_load_words(unsigned mask, int k, int e, unsigned tag,
                        const int *acc, uint32_t *words);
void     lvd_engine_decode(const uint32_t *words, int count, lvd_result *res);
void     lvd_decode_soft(int k, unsigned mask, unsigned tag,
                         int soft[][3], lvd_result *res, uint8_t *path0);
void     lvd_result_word(const lvd_result *res, lvd_word *word);
void     lvd_error_result(uint32_t desc, unsigned error, lvd_result *res);

// Beat-level top: feed beats in order, collect results as they appear
typedef struct {
    int      state;
    int      beat;
    int      k;
    int      e;
    unsigned mask;
    unsigned tag;
    int      acc[LVD_BUFFER_MAX];
} lvd_top;

void lvd_top_reset(lvd_top *top);
int  lvd_top_beat(lvd_top *top, const int *llr, int last, uint32_t desc,
                  lvd_result *res);

// ----------------------------------------------------------------------------
// Floating-point decoder
// ----------------------------------------------------------------------------

void lvd_float_decode(int k, unsigned mask, const double *acc,
                      int *pass, uint8_t *bits);

// ----------------------------------------------------------------------------
// Random numbers
// ----------------------------------------------------------------------------

typedef struct {
    uint64_t state;
} lvd_rng;

uint64_t lvd_rand(lvd_rng *rng);
unsigned lvd_rand_below(lvd_rng *rng, unsigned limit);
int64_t  lvd_gauss_fixed(lvd_rng *rng);

// ----------------------------------------------------------------------------
// Generator, checks and loss study
// ----------------------------------------------------------------------------

int lvd_generate_all(const char *dir, uint64_t seed, int quiet);
int lvd_check_all(const char *dir, const char *reference, uint64_t seed);
int lvd_verify_file(const char *path);
int lvd_selftest(void);
int lvd_loss(const char *rst_path, long blocks, uint64_t seed);

#endif
