// ============================================================================
// lvd_model.c: bit-exact model of the code, top and engine
// ============================================================================

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "lvd_model.h"

lvd_stats lvd_stat;
int       lvd_abort_on_range = 1;

static const int column_permutation[32] = {
    1, 17,  9, 25,  5, 21, 13, 29,  3, 19, 11, 27,  7, 23, 15, 31,
    0, 16,  8, 24,  4, 20, 12, 28,  2, 18, 10, 26,  6, 22, 14, 30
};

static const unsigned generator[3] = { 0133, 0171, 0165 };

// ============================================================================
// Code
// ============================================================================

int lvd_e_of_ecode(int ecode)
{
    static const int table[6] = { 72, 144, 288, 576, 1920, 1728 };

    if (ecode < 0 || ecode > 5)
        return 0;
    return table[ecode];
}

int lvd_shift(int k, int e)
{
    for (int s = 0; s <= 5; s++) {
        if ((3 * k) << s >= e)
            return s;
    }
    return 5;
}

static int parity7(unsigned word)
{
    word &= 0x7f;
    word ^= word >> 4;
    word ^= word >> 2;
    word ^= word >> 1;
    return word & 1;
}

// Returns p_0 in bit 15 and p_15 in bit 0
unsigned lvd_crc16(const uint8_t *bits, int count)
{
    unsigned reg = 0;

    for (int n = 0; n < count; n++) {
        unsigned feedback = ((reg >> 15) ^ bits[n]) & 1;
        reg = (reg << 1) & 0xffff;
        if (feedback)
            reg ^= 0x1021;
    }
    return reg;
}

void lvd_attach_crc(uint8_t *c, int k, unsigned mask)
{
    int      info_bits = k - 16;
    unsigned crc       = lvd_crc16(c, info_bits) ^ (mask & 0xffff);

    for (int n = 0; n < 16; n++)
        c[info_bits + n] = (crc >> (15 - n)) & 1;
}

int lvd_crc_matches(const uint8_t *c, int k, unsigned mask)
{
    int      info_bits = k - 16;
    unsigned crc       = lvd_crc16(c, info_bits) ^ (mask & 0xffff);

    for (int n = 0; n < 16; n++) {
        if (c[info_bits + n] != ((crc >> (15 - n)) & 1))
            return 0;
    }
    return 1;
}

void lvd_encode(const uint8_t *c, int k, uint8_t code[3][LVD_K_MAX])
{
    unsigned state = 0;

    for (int n = 1; n <= 6; n++)
        state |= (unsigned)c[(k - n) % k] << (6 - n);

    for (int i = 0; i < k; i++) {
        unsigned word = ((unsigned)c[i] << 6) | state;
        for (int n = 0; n < 3; n++)
            code[n][i] = parity7(word & generator[n]);
        state = ((unsigned)c[i] << 5) | (state >> 1);
    }
}

// ============================================================================
// Rate matching
// ============================================================================

int lvd_interleave_position(int i, int k)
{
    int rows    = (k + 31) / 32;
    int dummies = 32 * rows - k;
    int index   = dummies + i;
    int row     = index / 32;
    int column  = index % 32;
    int permuted_column = 0;
    int removed = 0;

    while (column_permutation[permuted_column] != column)
        permuted_column++;

    for (int j = 0; j < permuted_column; j++) {
        if (column_permutation[j] < dummies)
            removed++;
    }
    if (column < dummies)
        removed++;

    return permuted_column * rows + row - removed;
}

// Writes the matrix with dummy bits and reads it out column by column
int lvd_interleave_brute(int i, int k)
{
    int rows    = (k + 31) / 32;
    int dummies = 32 * rows - k;
    int matrix[3 * 32];
    int position = 0;

    for (int n = 0; n < 32 * rows; n++)
        matrix[n] = n < dummies ? -1 : n - dummies;

    for (int j = 0; j < 32; j++) {
        for (int row = 0; row < rows; row++) {
            int entry = matrix[row * 32 + column_permutation[j]];
            if (entry < 0)
                continue;
            if (entry == i)
                return position;
            position++;
        }
    }
    return -1;
}

void lvd_rate_match(const uint8_t *c, int k, int e, uint8_t *sent)
{
    uint8_t code[3][LVD_K_MAX];
    uint8_t buffer[LVD_BUFFER_MAX];

    lvd_encode(c, k, code);

    for (int n = 0; n < 3; n++) {
        for (int i = 0; i < k; i++)
            buffer[n * k + lvd_interleave_position(i, k)] = code[n][i];
    }

    for (int j = 0; j < e; j++)
        sent[j] = buffer[j % (3 * k)];
}

// ============================================================================
// Top: de-rate-matching and engine load words
// ============================================================================

int lvd_sat(int value, int low, int high)
{
    if (value < low)
        return low;
    if (value > high)
        return high;
    return value;
}

void lvd_derate(const int *llr, int e, int k, int *acc)
{
    for (int n = 0; n < 3 * k; n++)
        acc[n] = 0;

    for (int j = 0; j < e; j++) {
        int *slot = &acc[j % (3 * k)];
        *slot = lvd_sat(*slot + llr[j], LVD_ACC_MIN, LVD_ACC_MAX);
    }
}

void lvd_load_words(unsigned mask, int k, int e, unsigned tag,
                    const int *acc, uint32_t *words)
{
    words[0] = (mask & 0xffff)
             | ((uint32_t)k << 16)
             | ((uint32_t)lvd_shift(k, e) << 23)
             | ((uint32_t)(tag & 63) << 26);

    for (int j = 0; j < k; j++) {
        words[1 + j] = ((uint32_t)acc[3 * j] & 0x3ff)
                     | (((uint32_t)acc[3 * j + 1] & 0x3ff) << 10)
                     | (((uint32_t)acc[3 * j + 2] & 0x3ff) << 20);
    }
}

// ============================================================================
// Engine: metric arithmetic
// ============================================================================

// Metrics are carried as true integers so that the range can be checked,
// and every decision uses only their low ten bits.
static int metric_better(long x, long y)
{
    return (((x - y) & 1023) >> 9) & 1;
}

static void check_spread(long x, long y, const char *where)
{
    long spread = x > y ? x - y : y - x;

    if (spread > lvd_stat.max_spread)
        lvd_stat.max_spread = spread;
    if (spread <= LVD_METRIC_SPREAD)
        return;

    lvd_stat.range_violations++;
    if (lvd_abort_on_range) {
        fprintf(stderr, "lvd_model: compared metrics %ld and %ld differ by "
                "%ld > %d in %s\n", x, y, spread, LVD_METRIC_SPREAD, where);
        exit(2);
    }
}

static int shift_floor(int value, int shift)
{
    if (value >= 0)
        return value >> shift;
    return ~((~value) >> shift);
}

// Branch metric of every step and code-bit triple (o_0 in bit 0)
static void branch_table(int k, int soft[][3], int table[][8])
{
    for (int i = 0; i < k; i++) {
        for (unsigned bits = 0; bits < 8; bits++) {
            int metric = 0;
            for (int n = 0; n < 3; n++) {
                int y = soft[i][n];
                if ((bits >> n) & 1)
                    metric += y > 0 ? y : 0;
                else
                    metric += y < 0 ? -y : 0;
            }
            table[i][bits] = metric;
        }
    }
}

static unsigned code_bits(unsigned word)
{
    static unsigned table[128];
    static int      ready;

    if (!ready) {
        for (unsigned w = 0; w < 128; w++) {
            table[w] = (unsigned)(parity7(w & generator[0])
                                  | (parity7(w & generator[1]) << 1)
                                  | (parity7(w & generator[2]) << 2));
        }
        ready = 1;
    }
    return table[word & 127];
}

// ============================================================================
// Engine: first pass, start state, list pass and tracebacks
// ============================================================================

typedef struct {
    long     metric;
    unsigned x;
    unsigned r;
} list_entry;

static int entry_before(const list_entry *a, const list_entry *b)
{
    if (metric_better(a->metric, b->metric))
        return 1;
    if (metric_better(b->metric, a->metric))
        return 0;
    if (a->x != b->x)
        return a->x < b->x;
    return a->r < b->r;
}

static int first_pass(int k, int table[][8],
                      uint8_t decision[][LVD_STATES],
                      uint8_t margin[][LVD_STATES])
{
    long metric[LVD_STATES] = { 0 };
    long next[LVD_STATES];

    // Two turns, the second stored
    for (int turn = 0; turn < 2; turn++) {
        for (int i = 0; i < k; i++) {
            for (unsigned target = 0; target < LVD_STATES; target++) {
                unsigned low   = (target & 31) * 2;
                unsigned input = target >> 5;
                long ma = metric[low]
                        + table[i][code_bits((input << 6) | low)];
                long mb = metric[low + 1]
                        + table[i][code_bits((input << 6) | (low + 1))];
                int  x  = metric_better(mb, ma);
                int  difference = (int)((ma - mb) & 1023);

                check_spread(ma, mb, "first pass");
                if (difference >= 512)
                    difference -= 1024;
                if (difference < 0)
                    difference = -difference;
                if (difference == 0)
                    lvd_stat.first_pass_ties++;

                next[target] = x ? mb : ma;
                if (turn == 1) {
                    decision[i][target] = (uint8_t)x;
                    margin[i][target] = (uint8_t)(difference < LVD_MARGIN_LIMIT
                                                  ? difference
                                                  : LVD_MARGIN_LIMIT);
                }
            }
            memcpy(metric, next, sizeof metric);
        }
    }

    // Best end state, lowest number among equals
    int best = 0;
    for (int s = 1; s < LVD_STATES; s++) {
        check_spread(metric[s], metric[best], "end state search");
        if (metric_better(metric[s], metric[best]))
            best = s;
        else if (((metric[s] - metric[best]) & 1023) == 0)
            lvd_stat.end_state_ties++;
    }
    return best;
}

static int start_step(int k, int best,
                      uint8_t decision[][LVD_STATES],
                      uint8_t margin[][LVD_STATES],
                      int *start_state)
{
    int sigma[LVD_K_MAX + 1];
    int mu[LVD_K_MAX];

    sigma[k] = best;
    for (int i = k - 1; i >= 0; i--) {
        mu[i] = margin[i][sigma[i + 1]];
        sigma[i] = (sigma[i + 1] & 31) * 2 + decision[i][sigma[i + 1]];
    }

    // Most reliable six-bit window, lowest step among equals
    int best_step = 0;
    int best_reliability = -1;
    int equal_count = 0;
    for (int p = 0; p < k; p++) {
        int reliability = LVD_MARGIN_LIMIT;
        for (int n = 0; n < 6; n++) {
            if (mu[(p + n) % k] < reliability)
                reliability = mu[(p + n) % k];
        }
        if (reliability > best_reliability) {
            best_reliability = reliability;
            best_step = p;
            equal_count = 0;
        } else if (reliability == best_reliability) {
            equal_count++;
        }
    }
    if (equal_count > 0)
        lvd_stat.window_ties++;

    *start_state = sigma[best_step];
    return best_step;
}

// Each predecessor list is already in (metric, r) order, so a two-way merge
// gives the same list as a full sort by (metric, x, r).
static void merge_lists(const list_entry *lists, const int *counts,
                        unsigned low, int step_metric[2],
                        list_entry *out, int *out_count)
{
    list_entry candidate[2][LVD_LIST];
    int        count[2];
    int        head[2] = { 0, 0 };
    long       low_metric = 0, high_metric = 0;
    int        seen = 0;

    for (unsigned x = 0; x < 2; x++) {
        const list_entry *source = &lists[(low + x) * LVD_LIST];
        count[x] = counts[low + x];
        for (int r = 0; r < count[x]; r++) {
            long metric = source[r].metric + step_metric[x];
            if (r > 0 && metric_better(source[r].metric, source[r - 1].metric)) {
                fprintf(stderr, "lvd_model: list of state %u out of order\n",
                        low + x);
                exit(2);
            }
            candidate[x][r].metric = metric;
            candidate[x][r].x = x;
            candidate[x][r].r = (unsigned)r;
            if (!seen || metric < low_metric)
                low_metric = metric;
            if (!seen || metric > high_metric)
                high_metric = metric;
            seen = 1;
        }
    }

    // Spread of the whole set bounds every pair a sorting network compares
    if (seen)
        check_spread(high_metric, low_metric, "list pass");

    *out_count = 0;
    while (*out_count < LVD_LIST && (head[0] < count[0] || head[1] < count[1])) {
        int take = head[0] < count[0] ? 0 : 1;
        if (head[0] < count[0] && head[1] < count[1]) {
            const list_entry *zero = &candidate[0][head[0]];
            const list_entry *one  = &candidate[1][head[1]];
            if (((zero->metric - one->metric) & 1023) == 0)
                lvd_stat.list_ties++;
            take = entry_before(one, zero) ? 1 : 0;
        }
        out[(*out_count)++] = candidate[take][head[take]++];
    }
}

void lvd_decode_soft(int k, unsigned mask, unsigned tag,
                     int soft[][3], lvd_result *res, uint8_t *path0)
{
    static uint8_t    decision[LVD_K_MAX][LVD_STATES];
    static uint8_t    margin[LVD_K_MAX][LVD_STATES];
    static uint8_t    list_key[LVD_K_MAX][LVD_STATES][LVD_LIST];
    static list_entry lists[LVD_STATES * LVD_LIST];
    static list_entry next_lists[LVD_STATES * LVD_LIST];
    int counts[LVD_STATES];
    int next_counts[LVD_STATES];
    uint8_t path[LVD_LIST][LVD_K_MAX];

    lvd_stat.candidates++;

    static int table[LVD_K_MAX][8];
    branch_table(k, soft, table);

    // First pass and start state
    int best = first_pass(k, table, decision, margin);
    int start_state;
    int start = start_step(k, best, decision, margin, &start_state);

    // List pass
    memset(counts, 0, sizeof counts);
    lists[start_state * LVD_LIST].metric = 0;
    counts[start_state] = 1;

    for (int t = 0; t < k; t++) {
        int i = (start + t) % k;
        for (unsigned target = 0; target < LVD_STATES; target++) {
            unsigned low   = (target & 31) * 2;
            unsigned input = target >> 5;
            int step_metric[2];

            step_metric[0] = table[i][code_bits((input << 6) | low)];
            step_metric[1] = table[i][code_bits((input << 6) | (low + 1))];
            merge_lists(lists, counts, low, step_metric,
                        &next_lists[target * LVD_LIST], &next_counts[target]);

            for (int r = 0; r < LVD_LIST; r++) {
                list_entry *entry = &next_lists[target * LVD_LIST + r];
                list_key[i][target][r] = r < next_counts[target]
                                       ? (uint8_t)(entry->x * 4 + entry->r)
                                       : 0;
            }
        }
        memcpy(lists, next_lists, sizeof lists);
        memcpy(counts, next_counts, sizeof counts);
    }

    if (counts[start_state] != LVD_LIST) {
        fprintf(stderr, "lvd_model: start state %d ends with %d valid "
                "entries\n", start_state, counts[start_state]);
        exit(2);
    }

    // Four tracebacks
    for (int rank0 = 0; rank0 < LVD_LIST; rank0++) {
        int state = start_state;
        int rank  = rank0;
        for (int t = k - 1; t >= 0; t--) {
            int i   = (start + t) % k;
            int key = list_key[i][state][rank];
            path[rank0][i] = (uint8_t)(state >> 5);
            state = (state & 31) * 2 + (key >> 2);
            rank  = key & 3;
        }
        if (state != start_state) {
            fprintf(stderr, "lvd_model: traceback of rank %d ends in state %d, "
                    "not %d\n", rank0, state, start_state);
            exit(2);
        }
    }

    // CRC selection
    const list_entry *final = &lists[start_state * LVD_LIST];
    int released = -1;
    for (int rank = 0; rank < LVD_LIST && released < 0; rank++) {
        if (lvd_crc_matches(path[rank], k, mask))
            released = rank;
    }

    memset(res, 0, sizeof *res);
    res->tag = tag & 63;
    res->k   = (unsigned)k;
    int shown = released < 0 ? 0 : released;
    for (int n = 0; n < k - 16; n++)
        res->info |= (uint64_t)path[shown][n] << n;
    if (released >= 0) {
        check_spread(final[released].metric, final[0].metric, "distance");
        res->pass = 1;
        res->rank = (unsigned)released;
        res->dist = (unsigned)((final[released].metric - final[0].metric)
                               & 1023);
    }
    if (path0)
        memcpy(path0, path[shown], (size_t)k);
}

void lvd_engine_decode(const uint32_t *words, int count, lvd_result *res)
{
    int soft[LVD_K_MAX][3];
    int acc[LVD_BUFFER_MAX];
    unsigned mask  = words[0] & 0xffff;
    int      k     = (words[0] >> 16) & 0x7f;
    int      shift = (words[0] >> 23) & 7;
    unsigned tag   = (words[0] >> 26) & 63;

    if (k < LVD_K_MIN || k > LVD_K_MAX || count != k + 1) {
        fprintf(stderr, "lvd_model: engine load of %d words for K = %d\n",
                count, k);
        exit(2);
    }

    for (int j = 0; j < k; j++) {
        for (int m = 0; m < 3; m++) {
            int value = (int)((words[1 + j] >> (10 * m)) & 0x3ff);
            acc[3 * j + m] = value >= 512 ? value - 1024 : value;
        }
    }

    for (int i = 0; i < k; i++) {
        int position = lvd_interleave_position(i, k);
        for (int n = 0; n < 3; n++) {
            soft[i][n] = lvd_sat(shift_floor(acc[n * k + position], shift),
                                 -LVD_SOFT_LIMIT, LVD_SOFT_LIMIT);
        }
    }

    lvd_decode_soft(k, mask, tag, soft, res, NULL);
}

// ============================================================================
// Result words
// ============================================================================

void lvd_result_word(const lvd_result *res, lvd_word *word)
{
    uint32_t high = (res->tag & 63)
                  | ((res->pass & 1) << 6)
                  | ((res->rank & 3) << 7)
                  | ((res->dist & 1023) << 9)
                  | ((res->engine & 7) << 19)
                  | ((res->error & 3) << 22)
                  | ((res->k & 127) << 24);

    word->w[0] = (uint32_t)res->info;
    word->w[1] = (uint32_t)(res->info >> 32);
    word->w[2] = high;
    word->w[3] = 0;
}

void lvd_error_result(uint32_t desc, unsigned error, lvd_result *res)
{
    memset(res, 0, sizeof *res);
    res->tag   = (desc >> 26) & 63;
    res->k     = (desc >> 16) & 127;
    res->error = error;
}

// ============================================================================
// Top: descriptor and framing checks
// ============================================================================

enum {
    TOP_FIRST   = 0,
    TOP_LOADING = 1,
    TOP_DISCARD = 2
};

void lvd_top_reset(lvd_top *top)
{
    memset(top, 0, sizeof *top);
    top->state = TOP_FIRST;
}

static void top_accumulate(lvd_top *top, const int *llr)
{
    int length = 3 * top->k;

    for (int lane = 0; lane < 8; lane++) {
        int *slot = &top->acc[(8 * top->beat + lane) % length];
        *slot = lvd_sat(*slot + llr[lane], LVD_ACC_MIN, LVD_ACC_MAX);
    }
}

// Returns 1 when the beat completes a result
int lvd_top_beat(lvd_top *top, const int *llr, int last, uint32_t desc,
                 lvd_result *res)
{
    if (top->state == TOP_DISCARD) {
        if (last)
            top->state = TOP_FIRST;
        return 0;
    }

    // First beat: descriptor checks
    if (top->state == TOP_FIRST) {
        int k     = (desc >> 16) & 127;
        int ecode = (desc >> 23) & 7;
        unsigned error = LVD_ERROR_NONE;

        if (k < LVD_K_MIN || k > LVD_K_MAX)
            error = LVD_ERROR_K;
        else if (ecode > 5)
            error = LVD_ERROR_ECODE;

        if (error != LVD_ERROR_NONE) {
            lvd_error_result(desc, error, res);
            top->state = last ? TOP_FIRST : TOP_DISCARD;
            return 1;
        }

        top->k    = k;
        top->e    = lvd_e_of_ecode(ecode);
        top->mask = desc & 0xffff;
        top->tag  = (desc >> 26) & 63;
        top->beat = 0;
        for (int n = 0; n < 3 * k; n++)
            top->acc[n] = 0;
        top->state = TOP_LOADING;
    }

    // Framing
    int beats = top->e / 8;
    uint32_t own_desc = top->mask | ((uint32_t)top->k << 16)
                      | ((uint32_t)top->tag << 26);

    if (last && top->beat + 1 < beats) {
        lvd_error_result(own_desc, LVD_ERROR_FRAMING, res);
        top->state = TOP_FIRST;
        return 1;
    }
    if (!last && top->beat + 1 == beats) {
        lvd_error_result(own_desc, LVD_ERROR_FRAMING, res);
        top->state = TOP_DISCARD;
        return 1;
    }

    top_accumulate(top, llr);
    top->beat++;
    if (top->beat < beats)
        return 0;

    // Complete candidate: load an engine
    uint32_t words[LVD_K_MAX + 1];
    lvd_load_words(top->mask, top->k, top->e, top->tag, top->acc, words);
    lvd_engine_decode(words, top->k + 1, res);
    top->state = TOP_FIRST;
    return 1;
}
