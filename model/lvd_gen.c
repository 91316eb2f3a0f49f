// ============================================================================
// lvd_gen.c: engine and top test vector generator
// ============================================================================

#include <errno.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/stat.h>

#include "lvd_model.h"

// Noiseless LLR amplitude of the channel model, in LLR units
#define AMPLITUDE    8
#define NOISE_RANGE  62

// ============================================================================
// Random numbers
// ============================================================================

uint64_t lvd_rand(lvd_rng *rng)
{
    uint64_t z = (rng->state += 0x9e3779b97f4a7c15ull);

    z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
    z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
    return z ^ (z >> 31);
}

unsigned lvd_rand_below(lvd_rng *rng, unsigned limit)
{
    return (unsigned)(((lvd_rand(rng) >> 32) * limit) >> 32);
}

// Sum of twelve uniforms, about N(0, 1) in units of 2^-32. Integer only,
// so that the committed vectors do not depend on the host's maths library.
int64_t lvd_gauss_fixed(lvd_rng *rng)
{
    int64_t sum = 0;

    for (int n = 0; n < 6; n++) {
        uint64_t value = lvd_rand(rng);
        sum += (int64_t)(value >> 32) + (int64_t)(value & 0xffffffffu);
    }
    return sum - ((int64_t)6 << 32);
}

static int64_t floor_shift(int64_t value, int shift)
{
    if (value >= 0)
        return value >> shift;
    return -(((-value) + ((int64_t)1 << shift) - 1) >> shift);
}

// ============================================================================
// Candidates
// ============================================================================

typedef struct {
    int      k;
    int      ecode;
    int      e;
    unsigned mask;
    unsigned sent_mask;
    uint64_t info;
    int      llr[LVD_E_MAX];
} candidate;

static void draw_codeword(lvd_rng *rng, candidate *cand, uint8_t *sent)
{
    uint8_t c[LVD_K_MAX];

    cand->info = 0;
    for (int n = 0; n < cand->k - 16; n++) {
        c[n] = (uint8_t)(lvd_rand(rng) & 1);
        cand->info |= (uint64_t)c[n] << n;
    }
    lvd_attach_crc(c, cand->k, cand->sent_mask);
    lvd_rate_match(c, cand->k, cand->e, sent);
}

static void setup(candidate *cand, int k, int ecode, unsigned mask)
{
    cand->k         = k;
    cand->ecode     = ecode;
    cand->e         = lvd_e_of_ecode(ecode);
    cand->mask      = mask & 0xffff;
    cand->sent_mask = mask & 0xffff;
}

// BPSK over AWGN, sigma in 1/256 LLR units, rounded to 6 bits
static void make_noisy(lvd_rng *rng, candidate *cand, int sigma256)
{
    uint8_t sent[LVD_E_MAX];

    draw_codeword(rng, cand, sent);
    for (int j = 0; j < cand->e; j++) {
        int64_t mean  = (int64_t)(sent[j] ? -AMPLITUDE : AMPLITUDE) << 40;
        int64_t value = mean + (int64_t)sigma256 * lvd_gauss_fixed(rng);
        int64_t llr   = floor_shift(value + ((int64_t)1 << 39), 40);
        cand->llr[j] = (int)(llr < -32 ? -32 : llr > 31 ? 31 : llr);
    }
}

static void make_strong(lvd_rng *rng, candidate *cand)
{
    uint8_t sent[LVD_E_MAX];

    draw_codeword(rng, cand, sent);
    for (int j = 0; j < cand->e; j++) {
        int magnitude = 20 + (int)lvd_rand_below(rng, 12);
        cand->llr[j] = sent[j] ? -magnitude : magnitude;
    }
}

enum {
    TIE_ZERO,
    TIE_PLUS_ONE,
    TIE_MINUS_ONE,
    TIE_ALTERNATE,
    TIE_RANDOM_ONE,
    TIE_ERASED_HALF,
    TIE_WEAK_CLEAN,
    TIE_PERIODIC,
    TIE_ZERO_WORD,
    TIE_EXTREME,
    TIE_KINDS
};

static void make_tie(lvd_rng *rng, candidate *cand, int kind)
{
    uint8_t sent[LVD_E_MAX];
    int     pattern[6];

    for (int n = 0; n < 6; n++)
        pattern[n] = (lvd_rand(rng) & 1) ? 2 : -2;

    if (kind == TIE_ZERO_WORD) {
        cand->sent_mask = 0;
        cand->mask = 0;
    }
    draw_codeword(rng, cand, sent);
    if (kind == TIE_ZERO_WORD) {
        cand->info = 0;
        for (int j = 0; j < cand->e; j++)
            sent[j] = 0;
    }

    for (int j = 0; j < cand->e; j++) {
        int sign = sent[j] ? -1 : 1;
        int llr  = 0;

        switch (kind) {
        case TIE_ZERO:        llr = 0;                                   break;
        case TIE_PLUS_ONE:    llr = 1;                                   break;
        case TIE_MINUS_ONE:   llr = -1;                                  break;
        case TIE_ALTERNATE:   llr = (j & 1) ? -1 : 1;                    break;
        case TIE_RANDOM_ONE:  llr = (lvd_rand(rng) & 1) ? -1 : 1;        break;
        case TIE_ERASED_HALF: llr = (lvd_rand(rng) & 1) ? 4 * sign : 0;  break;
        case TIE_WEAK_CLEAN:  llr = sign;                                break;
        case TIE_PERIODIC:    llr = pattern[j % 6];                      break;
        case TIE_ZERO_WORD:   llr = 8;                                   break;
        case TIE_EXTREME:     llr = sign > 0 ? 31 : -32;                 break;
        }
        cand->llr[j] = llr;
    }
}

static unsigned other_mask(lvd_rng *rng, unsigned mask)
{
    return (mask ^ (1u + lvd_rand_below(rng, 0xffff))) & 0xffff;
}

static unsigned random_mask(lvd_rng *rng)
{
    return (unsigned)(lvd_rand(rng) & 0xffff);
}

// ============================================================================
// Vector file
// ============================================================================

typedef struct {
    lvd_word *words;
    long      count;
    long      capacity;
    long      items;
    long      passes;
    long      failures;
    long      errors;
    long      wrong_masks;
} vector_file;

static void push(vector_file *file, const lvd_word *word)
{
    if (file->count == file->capacity) {
        file->capacity = file->capacity ? 2 * file->capacity : 4096;
        file->words = realloc(file->words,
                              (size_t)file->capacity * sizeof *file->words);
        if (!file->words) {
            fprintf(stderr, "lvd_model: out of memory\n");
            exit(2);
        }
    }
    file->words[file->count++] = *word;
}

static void push_result(vector_file *file, const lvd_result *res)
{
    lvd_word word;

    lvd_result_word(res, &word);
    push(file, &word);
    if (res->error)
        file->errors++;
    else if (res->pass)
        file->passes++;
    else
        file->failures++;
}

static int write_file(const vector_file *file, const char *dir,
                      const char *name, uint64_t seed)
{
    char path[1024];

    snprintf(path, sizeof path, "%s/%s.hex", dir, name);
    FILE *out = fopen(path, "w");
    if (!out) {
        fprintf(stderr, "lvd_model: cannot write %s: %s\n", path,
                strerror(errno));
        return 1;
    }

    fprintf(out, "// generated by model/lvd_model (gen %s) seed %llu; "
            "do not edit\n", name, (unsigned long long)seed);
    fprintf(out, "%032x\n", (unsigned)file->items);
    for (long n = 0; n < file->count; n++) {
        const uint32_t *w = file->words[n].w;
        fprintf(out, "%08x%08x%08x%08x\n", w[3], w[2], w[1], w[0]);
    }
    return fclose(out) != 0;
}

// ============================================================================
// Engine files
// ============================================================================

static int expect_pass(const candidate *cand, const lvd_result *res)
{
    uint64_t info_mask = (cand->k - 16 >= 64) ? ~0ull
                       : (((uint64_t)1 << (cand->k - 16)) - 1);

    return res->pass && cand->mask == cand->sent_mask
        && (res->info & info_mask) == cand->info;
}

static void engine_load(const candidate *cand, unsigned tag, uint32_t *words)
{
    int acc[LVD_BUFFER_MAX];

    lvd_derate(cand->llr, cand->e, cand->k, acc);
    lvd_load_words(cand->mask, cand->k, cand->e, tag, acc, words);
}

static int add_engine(vector_file *file, const candidate *cand)
{
    uint32_t   words[LVD_K_MAX + 1];
    lvd_word   word;
    lvd_result res;
    unsigned   tag = (unsigned)(file->items % 64);

    engine_load(cand, tag, words);
    lvd_engine_decode(words, cand->k + 1, &res);
    file->wrong_masks += cand->mask != cand->sent_mask;

    memset(&word, 0, sizeof word);
    word.w[0] = (uint32_t)(cand->k + 1);
    push(file, &word);
    for (int n = 0; n <= cand->k; n++) {
        memset(&word, 0, sizeof word);
        word.w[0] = words[n];
        push(file, &word);
    }
    push_result(file, &res);
    file->items++;
    return expect_pass(cand, &res);
}

// Noise that fails a few percent of K = 80 candidates at level 8
#define SIGMA_WORKLOAD  (256 * 13)

static void gen_eng_smoke(lvd_rng *rng, vector_file *file)
{
    static const int plan[6][3] = {
        { 24, 3,  256 * 6 },
        { 40, 1,  256 * 4 },
        { 80, 3,  256 * 8 },
        { 57, 2,  256 * 6 },
        { 40, 4,  256 * 12 },
        { 80, 2,  256 * 9 }
    };
    candidate cand;

    for (int n = 0; n < 6; n++) {
        setup(&cand, plan[n][0], plan[n][1], random_mask(rng));
        make_noisy(rng, &cand, plan[n][2]);
        add_engine(file, &cand);
    }
}

static void gen_eng_workload(lvd_rng *rng, vector_file *file)
{
    candidate cand;

    for (int n = 0; n < 120; n++) {
        setup(&cand, 80, 3, random_mask(rng));
        make_noisy(rng, &cand, SIGMA_WORKLOAD);
        add_engine(file, &cand);
    }
}

static unsigned integer_sqrt(unsigned value)
{
    unsigned root = 0;

    while ((root + 1) * (root + 1) <= value)
        root++;
    return root;
}

// Noise from clean up to past the failure region of the candidate's rate,
// where about one in ten fails near sigma = 5.2 sqrt(E/K)
static int random_sigma(lvd_rng *rng, int k, int ecode)
{
    unsigned scale = integer_sqrt((unsigned)lvd_e_of_ecode(ecode) * 65536u
                                  / (unsigned)k);
    unsigned top   = NOISE_RANGE * scale / 10;

    return (int)lvd_rand_below(rng, top + 1);
}

static void gen_random_candidate(lvd_rng *rng, candidate *cand,
                                 int k, int ecode)
{
    setup(cand, k, ecode, random_mask(rng));
    make_noisy(rng, cand, random_sigma(rng, k, ecode));
    if (lvd_rand_below(rng, 100) < 6)
        cand->mask = other_mask(rng, cand->sent_mask);
}

static void gen_eng_random(lvd_rng *rng, vector_file *file)
{
    candidate cand;

    for (int n = 0; n < 150; n++) {
        int k     = LVD_K_MIN + (int)lvd_rand_below(rng, 57);
        int ecode = n < 12 ? n % 6 : (int)lvd_rand_below(rng, 6);
        gen_random_candidate(rng, &cand, k, ecode);
        add_engine(file, &cand);
    }
}

// Candidates released at rank 2 or 3, with a CRC failure in every third
// slot. Noisy random candidates rarely leave rank 0, so they are kept only
// when the model releases them that far down the list.
static void gen_eng_lists(lvd_rng *rng, vector_file *file)
{
    candidate cand;
    int       kept = 0;

    while (kept < 90) {
        uint32_t   words[LVD_K_MAX + 1];
        lvd_result res;
        int        k     = LVD_K_MIN + (int)lvd_rand_below(rng, 57);
        int        ecode = (int)lvd_rand_below(rng, 6);
        int        want_fail = (kept % 3) == 2;

        setup(&cand, k, ecode, random_mask(rng));
        make_noisy(rng, &cand, random_sigma(rng, k, ecode) * 3 / 4 + 256);
        engine_load(&cand, (unsigned)(file->items % 64), words);
        lvd_engine_decode(words, cand.k + 1, &res);
        if (want_fail ? !res.pass : (res.pass && res.rank >= 2)) {
            add_engine(file, &cand);
            kept++;
        }
    }
}

// Clean at full strength. Level 1 carries 72 bits, so only the lengths
// that leave it a code rate below one are sent there.
static void gen_eng_strong(lvd_rng *rng, vector_file *file)
{
    static const int lengths[5] = { 24, 40, 41, 43, 80 };
    candidate cand;

    for (int ecode = 0; ecode < 6; ecode++) {
        for (int n = 0; n < 5; n++) {
            if (ecode == 0 && lengths[n] == 80)
                continue;
            for (int copy = 0; copy < 2; copy++) {
                setup(&cand, lengths[n], ecode, random_mask(rng));
                make_strong(rng, &cand);
                if (!add_engine(file, &cand)) {
                    fprintf(stderr, "lvd_model: strong candidate K = %d "
                            "ECODE %d fails\n", lengths[n], ecode);
                    exit(2);
                }
            }
        }
    }
}

static void gen_eng_ties(lvd_rng *rng, vector_file *file)
{
    static const int lengths[4] = { 24, 40, 41, 80 };
    candidate cand;

    for (int kind = 0; kind < TIE_KINDS; kind++) {
        for (int n = 0; n < 4; n++) {
            int ecode = (kind + n) % 6;
            if (ecode == 0 && lengths[n] == 80)
                ecode = 3;
            setup(&cand, lengths[n], ecode, random_mask(rng));
            make_tie(rng, &cand, kind);
            add_engine(file, &cand);
        }
    }
}

// ============================================================================
// Top files
// ============================================================================

typedef struct {
    int      llr[8];
    int      last;
    uint32_t desc;
} beat;

typedef struct {
    beat     *beats;
    int       count;
    int       carrier;
    int       error;
} record;

typedef struct {
    record *records;
    int     count;
    long    wrong_masks;
} record_list;

static record *new_record(record_list *list, int beats, int carrier,
                          int error)
{
    list->records = realloc(list->records,
                            (size_t)(list->count + 1) * sizeof *list->records);
    record *rec = &list->records[list->count++];
    rec->beats   = calloc((size_t)beats, sizeof *rec->beats);
    rec->count   = beats;
    rec->carrier = carrier;
    rec->error   = error;
    if (!list->records || !rec->beats) {
        fprintf(stderr, "lvd_model: out of memory\n");
        exit(2);
    }
    return rec;
}

static uint32_t descriptor(unsigned mask, int k, int ecode, unsigned tag)
{
    return (mask & 0xffff) | ((uint32_t)(k & 127) << 16)
         | ((uint32_t)(ecode & 7) << 23) | ((uint32_t)(tag & 63) << 26);
}

static void fill_beats(lvd_rng *rng, record *rec, const int *llr, int length,
                       uint32_t desc)
{
    for (int b = 0; b < rec->count; b++) {
        for (int lane = 0; lane < 8; lane++) {
            int e = 8 * b + lane;
            rec->beats[b].llr[lane] = e < length
                                    ? llr[e]
                                    : (int)lvd_rand_below(rng, 64) - 32;
        }
        rec->beats[b].desc = b == 0 ? desc : (uint32_t)lvd_rand(rng);
        rec->beats[b].last = 0;
    }
}

static void add_good(lvd_rng *rng, record_list *list, const candidate *cand,
                     int carrier)
{
    unsigned tag = (unsigned)(list->count % 64);

    list->wrong_masks += cand->mask != cand->sent_mask;
    record  *rec = new_record(list, cand->e / 8, carrier, 0);

    fill_beats(rng, rec, cand->llr, cand->e,
               descriptor(cand->mask, cand->k, cand->ecode, tag));
    rec->beats[rec->count - 1].last = 1;
}

// An error record with its llr_last on beat last_beat (1-based)
static void add_bad(lvd_rng *rng, record_list *list, int k, int ecode,
                    int beats, int last_beat)
{
    unsigned tag = (unsigned)(list->count % 64);
    record  *rec = new_record(list, beats, 0, 1);
    int      noise[LVD_E_MAX + 64];

    for (int n = 0; n < 8 * beats; n++)
        noise[n] = (int)lvd_rand_below(rng, 64) - 32;
    fill_beats(rng, rec, noise, 8 * beats,
               descriptor(random_mask(rng), k, ecode, tag));
    rec->beats[last_beat - 1].last = 1;
}

// Runs the whole stream through the top and pairs one result with each
// record, which must come out within that record's own beats.
static void emit_top(const record_list *list, vector_file *file)
{
    lvd_top *top = malloc(sizeof *top);
    lvd_word word;

    lvd_top_reset(top);
    for (int n = 0; n < list->count; n++) {
        const record *rec = &list->records[n];
        lvd_result res;
        int results = 0;

        memset(&word, 0, sizeof word);
        word.w[0] = (uint32_t)rec->count | ((uint32_t)rec->carrier << 16)
                  | ((uint32_t)rec->error << 24);
        push(file, &word);

        for (int b = 0; b < rec->count; b++) {
            const beat *bt = &rec->beats[b];
            uint64_t data = 0;
            for (int lane = 0; lane < 8; lane++)
                data |= (uint64_t)(bt->llr[lane] & 63) << (6 * lane);

            memset(&word, 0, sizeof word);
            word.w[0] = (uint32_t)data;
            word.w[1] = (uint32_t)(data >> 32) | ((uint32_t)bt->last << 16);
            word.w[2] = bt->desc;
            push(file, &word);

            if (lvd_top_beat(top, bt->llr, bt->last, bt->desc, &res))
                results++;
        }

        if (results != 1 || (res.error != 0) != (rec->error != 0)
            || res.tag != (unsigned)(n % 64)) {
            fprintf(stderr, "lvd_model: record %d gives %d results\n", n,
                    results);
            exit(2);
        }
        push_result(file, &res);
        file->items++;
    }
    free(top);
}

static void free_records(record_list *list)
{
    for (int n = 0; n < list->count; n++)
        free(list->records[n].beats);
    free(list->records);
    list->records = NULL;
    list->count = 0;
}

static int decodes(const candidate *cand)
{
    uint32_t   words[LVD_K_MAX + 1];
    lvd_result res;
    lvd_stats  kept = lvd_stat;

    engine_load(cand, 0, words);
    lvd_engine_decode(words, cand->k + 1, &res);
    lvd_stat = kept;
    return expect_pass(cand, &res);
}

static void gen_top_smoke(lvd_rng *rng, record_list *list)
{
    static const int plan[8][3] = {
        { 40, 1,  256 * 4 },
        { 24, 3,  256 * 6 },
        { 80, 3,  256 * 8 },
        { 41, 1,  256 * 5 },
        { 33, 0,  256 * 3 },
        { 80, 2,  256 * 6 },
        { 40, 5,  256 * 12 },
        { 61, 3,  256 * 14 }
    };
    candidate cand;

    for (int n = 0; n < 8; n++) {
        setup(&cand, plan[n][0], plan[n][1], random_mask(rng));
        make_noisy(rng, &cand, plan[n][2]);
        add_good(rng, list, &cand, 0);
    }
}

static void gen_top_workload(lvd_rng *rng, record_list *list)
{
    candidate cand;

    for (int n = 0; n < 120; n++) {
        setup(&cand, 80, 3, random_mask(rng));
        make_noisy(rng, &cand, SIGMA_WORKLOAD);
        add_good(rng, list, &cand, 0);
    }
}

// The 44 blind decodes of one carrier (two DCI sizes). K = 80 does not fit
// the 72 bits of level 1, so those twelve candidates are sent at level 2.
static void gen_burst(lvd_rng *rng, record_list *list, int carriers)
{
    static const int sigma[4] = { 0, 256 * 3, 256 * 5, 256 * 7 };
    candidate cand;
    int       level[44];

    for (int carrier = 0; carrier < carriers; carrier++) {
        for (int n = 0; n < 44; n++)
            level[n] = n < 24 ? 1 : n < 36 ? 2 : 3;
        for (int n = 43; n > 0; n--) {
            int other = (int)lvd_rand_below(rng, (unsigned)n + 1);
            int held = level[n];
            level[n] = level[other];
            level[other] = held;
        }

        for (int n = 0; n < 44; n++) {
            do {
                setup(&cand, 80, level[n], random_mask(rng));
                make_noisy(rng, &cand, sigma[level[n]]);
            } while (!decodes(&cand));
            add_good(rng, list, &cand, carrier);
        }
    }
}

static void gen_top_burst(lvd_rng *rng, record_list *list)
{
    gen_burst(rng, list, 5);
}

static void gen_top_burst3(lvd_rng *rng, record_list *list)
{
    gen_burst(rng, list, 3);
}

static void gen_top_random(lvd_rng *rng, record_list *list)
{
    static const int fixed[8][2] = {
        { 41, 1 }, { 43, 3 }, { 25, 3 }, { 40, 4 },
        { 40, 5 }, { 41, 1 }, { 43, 3 }, { 25, 3 }
    };
    candidate cand;

    for (int n = 0; n < 150; n++) {
        int k, ecode;
        if (n < 8) {
            k = fixed[n][0];
            ecode = fixed[n][1];
        } else {
            k = LVD_K_MIN + (int)lvd_rand_below(rng, 57);
            ecode = (int)lvd_rand_below(rng, 6);
        }
        gen_random_candidate(rng, &cand, k, ecode);
        add_good(rng, list, &cand, 0);
    }
}

static void gen_top_k24(lvd_rng *rng, record_list *list)
{
    candidate cand;

    for (int n = 0; n < 64; n++) {
        setup(&cand, 24, 3, random_mask(rng));
        make_noisy(rng, &cand, 256 * 12);
        add_good(rng, list, &cand, 0);
    }
}

enum {
    BAD_K_23,
    BAD_K_81,
    BAD_K_0,
    BAD_K_127,
    BAD_K_ONE_BEAT,
    BAD_K_AND_ECODE,
    BAD_ECODE_6,
    BAD_ECODE_7,
    BAD_ECODE_ONE_BEAT,
    BAD_EARLY_FIRST,
    BAD_EARLY_MIDDLE,
    BAD_EARLY_PENULTIMATE,
    BAD_LATE_ONE,
    BAD_LATE_SEVERAL,
    BAD_KINDS
};

static void add_error_case(lvd_rng *rng, record_list *list, int kind)
{
    int k      = LVD_K_MIN + (int)lvd_rand_below(rng, 57);
    int ecode  = (int)lvd_rand_below(rng, 4);
    int length = lvd_e_of_ecode(ecode) / 8;
    int beats  = 2 + (int)lvd_rand_below(rng, 12);

    switch (kind) {
    case BAD_K_23:        add_bad(rng, list, 23, ecode, beats, beats);     break;
    case BAD_K_81:        add_bad(rng, list, 81, ecode, length, length);   break;
    case BAD_K_0:         add_bad(rng, list, 0, ecode, beats, beats);      break;
    case BAD_K_127:       add_bad(rng, list, 127, ecode, beats, beats);    break;
    case BAD_K_ONE_BEAT:  add_bad(rng, list, 90, ecode, 1, 1);             break;
    case BAD_K_AND_ECODE: add_bad(rng, list, 100, 7, beats, beats);        break;
    case BAD_ECODE_6:     add_bad(rng, list, k, 6, beats, beats);          break;
    case BAD_ECODE_7:     add_bad(rng, list, k, 7, length, length);        break;
    case BAD_ECODE_ONE_BEAT:
        add_bad(rng, list, k, 6, 1, 1);
        break;
    case BAD_EARLY_FIRST:
        add_bad(rng, list, k, ecode, 1, 1);
        break;
    case BAD_EARLY_MIDDLE:
        beats = 1 + (int)lvd_rand_below(rng, (unsigned)length - 1);
        add_bad(rng, list, k, ecode, beats, beats);
        break;
    case BAD_EARLY_PENULTIMATE:
        add_bad(rng, list, k, ecode, length - 1, length - 1);
        break;
    case BAD_LATE_ONE:
        add_bad(rng, list, k, ecode, length + 1, length + 1);
        break;
    case BAD_LATE_SEVERAL:
        beats = length + 2 + (int)lvd_rand_below(rng, 8);
        add_bad(rng, list, k, ecode, beats, beats);
        break;
    }
}

static void gen_top_errors(lvd_rng *rng, record_list *list)
{
    int       plan[40];
    candidate cand;

    // Fourteen error kinds, early and late last twice more, rest good
    for (int n = 0; n < 40; n++)
        plan[n] = -1;
    for (int n = 0; n < BAD_KINDS; n++)
        plan[n] = n;
    plan[BAD_KINDS]     = BAD_EARLY_MIDDLE;
    plan[BAD_KINDS + 1] = BAD_LATE_ONE;
    plan[BAD_KINDS + 2] = BAD_LATE_SEVERAL;
    plan[BAD_KINDS + 3] = BAD_ECODE_7;
    plan[BAD_KINDS + 4] = BAD_EARLY_FIRST;
    plan[BAD_KINDS + 5] = BAD_LATE_SEVERAL;
    for (int n = 39; n > 0; n--) {
        int other = (int)lvd_rand_below(rng, (unsigned)n + 1);
        int held = plan[n];
        plan[n] = plan[other];
        plan[other] = held;
    }

    for (int n = 0; n < 40; n++) {
        if (plan[n] >= 0) {
            add_error_case(rng, list, plan[n]);
            continue;
        }
        int k = LVD_K_MIN + (int)lvd_rand_below(rng, 57);
        setup(&cand, k, 1 + (int)lvd_rand_below(rng, 5), random_mask(rng));
        make_noisy(rng, &cand, 256 * 3);
        add_good(rng, list, &cand, 0);
    }
}

// ============================================================================
// Top list file
// ============================================================================

// Released rank of the model's decode, or -1 for a CRC failure
static int released_rank(const candidate *cand)
{
    uint32_t   words[LVD_K_MAX + 1];
    lvd_result res;
    lvd_stats  kept = lvd_stat;

    engine_load(cand, 0, words);
    lvd_engine_decode(words, cand->k + 1, &res);
    lvd_stat = kept;
    return res.pass ? (int)res.rank : -1;
}

// Candidates released at ranks 1 to 3, and CRC failures. Eight records in a
// row share a kind, because the top loads its eight engines roughly in turn
// and each engine must be given every kind, which the testbench checks. The
// file draws from its own random state, because its place in the file table
// may move when files are added before it.
#define TOP_LISTS_ITEMS  96

static void gen_top_lists(lvd_rng *table_rng, record_list *list)
{
    static const int plan[12] = { 1, 2, 3, -1, 1, 2, 3, 2, 1, -1, 3, 2 };
    lvd_rng   rng = { 0x746f706c69737473ull };
    candidate cand;

    (void)table_rng;
    for (int n = 0; n < TOP_LISTS_ITEMS; n++) {
        int want = plan[(n / 8) % 12];

        do {
            int k     = LVD_K_MIN + (int)lvd_rand_below(&rng, 57);
            int ecode = (int)lvd_rand_below(&rng, 4);
            setup(&cand, k, ecode, random_mask(&rng));
            make_noisy(&rng, &cand, random_sigma(&rng, k, ecode) * 3 / 4 + 256);
        } while (released_rank(&cand) != want);
        add_good(&rng, list, &cand, 0);
    }
}

// ============================================================================
// Decision probe for the directed engine files
// ============================================================================

// States written by each issue slot, units 0 to 7
static const int slot_states[8][8] = {
    {  0, 32,  1, 33,  2, 34,  4, 36 },
    {  3, 35,  5, 37,  8, 40,  9, 41 },
    {  6, 38, 10, 42, 16, 48, 17, 49 },
    {  7, 39, 11, 43, 18, 50, 19, 51 },
    { 12, 44, 13, 45, 20, 52, 21, 53 },
    { 14, 46, 15, 47, 22, 54, 23, 55 },
    { 24, 56, 25, 57, 26, 58, 27, 59 },
    { 28, 60, 29, 61, 30, 62, 31, 63 }
};

static int slot_of_state(int state)
{
    for (int slot = 0; slot < 8; slot++) {
        for (int unit = 0; unit < 8; unit++) {
            if (slot_states[slot][unit] == state)
                return slot;
        }
    }
    return -1;
}

// A second decoder that only chooses candidates. It runs the passes of the
// model from a best end state that the caller may impose, and keeps the
// decisions and tracebacks that the model does not return. Every result in
// a file still comes from lvd_engine_decode, and the generators stop when
// the two decoders disagree.
typedef struct {
    int      k;
    unsigned mask;
    int      branch[LVD_K_MAX][LVD_STATES][2];
    long     end_metric[LVD_STATES];
    int      best;
    uint8_t  decision[LVD_K_MAX][LVD_STATES];
    uint8_t  margin[LVD_K_MAX][LVD_STATES];
    uint8_t  key[LVD_K_MAX][LVD_STATES][LVD_LIST];
    long     final_metric[LVD_LIST];
    int      start;
    int      start_state;
    uint8_t  path[LVD_LIST][LVD_K_MAX];
    int      released;
} probe;

static int probe_better(long x, long y)
{
    return (((x - y) & 1023) >> 9) & 1;
}

static unsigned probe_code(unsigned word)
{
    static const unsigned generators[3] = { 0133, 0171, 0165 };
    static uint8_t table[128];
    static int     ready;

    if (!ready) {
        for (unsigned w = 0; w < 128; w++) {
            for (int n = 0; n < 3; n++) {
                unsigned parity = 0;
                for (unsigned bits = w & generators[n]; bits; bits >>= 1)
                    parity ^= bits & 1;
                table[w] |= (uint8_t)(parity << n);
            }
        }
        ready = 1;
    }
    return table[word & 127];
}

static void probe_load(probe *p, const uint32_t *words)
{
    int shift = (words[0] >> 23) & 7;

    p->mask = words[0] & 0xffff;
    p->k    = (words[0] >> 16) & 0x7f;
    for (int i = 0; i < p->k; i++) {
        int position = lvd_interleave_position(i, p->k);
        int soft[3];

        for (int n = 0; n < 3; n++) {
            int index = n * p->k + position;
            int value = (int)((words[1 + index / 3] >> (10 * (index % 3))) & 0x3ff);
            value = value >= 512 ? value - 1024 : value;
            value = value >= 0 ? value >> shift : ~((~value) >> shift);
            soft[n] = lvd_sat(value, -LVD_SOFT_LIMIT, LVD_SOFT_LIMIT);
        }

        for (unsigned target = 0; target < LVD_STATES; target++) {
            for (unsigned x = 0; x < 2; x++) {
                unsigned bits = probe_code(((target >> 5) << 6) | ((target & 31) * 2 + x));
                int      metric = 0;
                for (int n = 0; n < 3; n++) {
                    if ((bits >> n) & 1)
                        metric += soft[n] > 0 ? soft[n] : 0;
                    else
                        metric += soft[n] < 0 ? -soft[n] : 0;
                }
                p->branch[i][target][x] = metric;
            }
        }
    }
}

static void probe_first_pass(probe *p)
{
    long metric[LVD_STATES] = { 0 };
    long next[LVD_STATES];

    for (int turn = 0; turn < 2; turn++) {
        for (int i = 0; i < p->k; i++) {
            for (unsigned target = 0; target < LVD_STATES; target++) {
                unsigned low = (target & 31) * 2;
                long     ma  = metric[low] + p->branch[i][target][0];
                long     mb  = metric[low + 1] + p->branch[i][target][1];
                int      x   = probe_better(mb, ma);
                int      difference = (int)((ma - mb) & 1023);

                if (difference >= 512)
                    difference = 1024 - difference;
                next[target] = x ? mb : ma;
                if (turn == 1) {
                    p->decision[i][target] = (uint8_t)x;
                    p->margin[i][target] = (uint8_t)(difference < LVD_MARGIN_LIMIT
                                                     ? difference : LVD_MARGIN_LIMIT);
                }
            }
            memcpy(metric, next, sizeof metric);
        }
    }

    p->best = 0;
    for (int s = 0; s < LVD_STATES; s++) {
        p->end_metric[s] = metric[s];
        if (probe_better(metric[s], metric[p->best]))
            p->best = s;
    }
}

static void probe_start(probe *p, int best)
{
    int sigma[LVD_K_MAX + 1];
    int mu[LVD_K_MAX];
    int best_reliability = -1;

    sigma[p->k] = best;
    for (int i = p->k - 1; i >= 0; i--) {
        mu[i] = p->margin[i][sigma[i + 1]];
        sigma[i] = (sigma[i + 1] & 31) * 2 + p->decision[i][sigma[i + 1]];
    }

    for (int step = 0; step < p->k; step++) {
        int reliability = LVD_MARGIN_LIMIT;
        for (int n = 0; n < 6; n++) {
            if (mu[(step + n) % p->k] < reliability)
                reliability = mu[(step + n) % p->k];
        }
        if (reliability > best_reliability) {
            best_reliability = reliability;
            p->start = step;
        }
    }
    p->start_state = sigma[p->start];
}

static void probe_list_pass(probe *p)
{
    long lists[LVD_STATES][LVD_LIST];
    long next_lists[LVD_STATES][LVD_LIST];
    int  counts[LVD_STATES] = { 0 };
    int  next_counts[LVD_STATES];

    lists[p->start_state][0] = 0;
    counts[p->start_state] = 1;

    for (int t = 0; t < p->k; t++) {
        int i = (p->start + t) % p->k;

        // Merge of the two predecessor lists by metric, then x, then r
        for (unsigned target = 0; target < LVD_STATES; target++) {
            unsigned low     = (target & 31) * 2;
            int      head[2] = { 0, 0 };
            int      count   = 0;

            while (count < LVD_LIST && (head[0] < counts[low] || head[1] < counts[low + 1])) {
                long metric[2] = { 0, 0 };
                int  take;

                for (int x = 0; x < 2; x++) {
                    if (head[x] < counts[low + x])
                        metric[x] = lists[low + x][head[x]] + p->branch[i][target][x];
                }
                if (head[0] >= counts[low])
                    take = 1;
                else if (head[1] >= counts[low + 1])
                    take = 0;
                else
                    take = probe_better(metric[1], metric[0]);

                next_lists[target][count] = metric[take];
                p->key[i][target][count] = (uint8_t)(take * 4 + head[take]);
                head[take]++;
                count++;
            }
            next_counts[target] = count;
        }
        memcpy(lists, next_lists, sizeof lists);
        memcpy(counts, next_counts, sizeof counts);
    }

    for (int rank = 0; rank < LVD_LIST; rank++)
        p->final_metric[rank] = lists[p->start_state][rank];
}

static void probe_tracebacks(probe *p)
{
    p->released = -1;
    for (int first = 0; first < LVD_LIST; first++) {
        int state = p->start_state;
        int rank  = first;

        for (int t = p->k - 1; t >= 0; t--) {
            int i   = (p->start + t) % p->k;
            int key = p->key[i][state][rank];
            p->path[first][i] = (uint8_t)(state >> 5);
            state = (state & 31) * 2 + (key >> 2);
            rank  = key & 3;
        }
        if (p->released < 0 && lvd_crc_matches(p->path[first], p->k, p->mask))
            p->released = first;
    }
}

// A negative best takes the specified best end state
static void probe_decode(probe *p, const uint32_t *words, int best)
{
    probe_load(p, words);
    probe_first_pass(p);
    probe_start(p, best < 0 ? p->best : best);
    probe_list_pass(p);
    probe_tracebacks(p);
}

static void probe_result(const probe *p, unsigned tag, lvd_result *res)
{
    int shown = p->released < 0 ? 0 : p->released;

    memset(res, 0, sizeof *res);
    res->tag = tag;
    res->k   = (unsigned)p->k;
    for (int n = 0; n < p->k - 16; n++)
        res->info |= (uint64_t)p->path[shown][n] << n;
    if (p->released >= 0) {
        res->pass = 1;
        res->rank = (unsigned)p->released;
        res->dist = (unsigned)((p->final_metric[p->released] - p->final_metric[0]) & 1023);
    }
}

static int same_word(const lvd_result *a, const lvd_result *b)
{
    lvd_word left, right;

    lvd_result_word(a, &left);
    lvd_result_word(b, &right);
    return memcmp(left.w, right.w, sizeof left.w) == 0;
}

// Adds the candidate after checking the probe against the model
static void add_probed(vector_file *file, const candidate *cand, const probe *p)
{
    uint32_t   words[LVD_K_MAX + 1];
    lvd_result res, mine;
    lvd_stats  kept = lvd_stat;
    unsigned   tag = (unsigned)(file->items % 64);

    engine_load(cand, tag, words);
    lvd_engine_decode(words, cand->k + 1, &res);
    lvd_stat = kept;
    probe_result(p, tag, &mine);
    if (!same_word(&res, &mine)) {
        fprintf(stderr, "lvd_model: probe and model decode item %ld apart\n",
                file->items);
        exit(2);
    }
    add_engine(file, cand);
}

// ============================================================================
// Directed engine files
// ============================================================================

// Clean and strong, with the last six bits set through the mask so that
// they spell the given state
static void make_strong_ending(lvd_rng *rng, candidate *cand, int state)
{
    uint8_t  c[LVD_K_MAX];
    uint8_t  sent[LVD_E_MAX];
    int      info_bits = cand->k - 16;
    unsigned crc;

    cand->info = 0;
    for (int n = 0; n < info_bits; n++) {
        c[n] = (uint8_t)(lvd_rand(rng) & 1);
        cand->info |= (uint64_t)c[n] << n;
    }

    // c_{K-1-b} = p_{15-b} XOR m_{15-b}, and m_{15-b} is mask bit b
    crc = lvd_crc16(c, info_bits);
    cand->sent_mask &= 0xffc0;
    for (int b = 0; b < 6; b++)
        cand->sent_mask |= (((crc >> b) ^ ((unsigned)state >> (5 - b))) & 1) << b;
    cand->mask = cand->sent_mask;

    lvd_attach_crc(c, cand->k, cand->sent_mask);
    lvd_rate_match(c, cand->k, cand->e, sent);
    for (int j = 0; j < cand->e; j++) {
        int magnitude = 20 + (int)lvd_rand_below(rng, 12);
        cand->llr[j] = sent[j] ? -magnitude : magnitude;
    }
}

// The mask that a path's own parity bits match
static unsigned path_mask(const uint8_t *path, int k)
{
    unsigned parity = 0;

    for (int n = 0; n < 16; n++)
        parity |= (unsigned)path[k - 16 + n] << (15 - n);
    return (lvd_crc16(path, k - 16) ^ parity) & 0xffff;
}

// Every start state released at ranks 1, 2 and 3, so that the tracebacks
// read the decisions of every rank in both rows of a step. A clean strong
// candidate starts at step 0 in the state of its last six bits, and the
// descriptor carries the mask of the wanted rank's path, which only that
// path matches.
static void gen_eng_rows(lvd_rng *table_rng, vector_file *file)
{
    static probe p;
    lvd_rng   rng = { 0x656e67726f777300ull };
    candidate cand;

    (void)table_rng;
    for (int state = 0; state < LVD_STATES; state++) {
        uint32_t words[LVD_K_MAX + 1];
        int      usable;

        do {
            int k = LVD_K_MIN + (int)lvd_rand_below(&rng, 25);
            setup(&cand, k, 1 + (int)lvd_rand_below(&rng, 3), random_mask(&rng));
            make_strong_ending(&rng, &cand, state);
            engine_load(&cand, 0, words);
            probe_decode(&p, words, -1);

            usable = p.start == 0 && p.start_state == state && p.released == 0;
            for (int rank = 1; rank < LVD_LIST && usable; rank++) {
                unsigned mask = path_mask(p.path[rank], cand.k);
                for (int lower = 0; lower < rank; lower++)
                    usable &= !lvd_crc_matches(p.path[lower], cand.k, mask);
            }
        } while (!usable);

        for (int rank = 1; rank < LVD_LIST; rank++) {
            cand.mask = path_mask(p.path[rank], cand.k);
            engine_load(&cand, 0, words);
            probe_decode(&p, words, -1);
            add_probed(file, &cand, &p);
        }
    }
}

// Candidates whose best end state ties with a state one or two above it in
// another issue slot, where a decode from that state gives another result.
// Only the lowest-number rule then gives the expected word. LLRs of -1, 0
// and 1 give such ties often.
#define BEST_ITEMS  24

static void gen_eng_best(lvd_rng *table_rng, vector_file *file)
{
    static probe   p, other;
    static uint8_t used[LVD_STATES][LVD_STATES];
    lvd_rng   rng = { 0x656e676265737400ull };
    candidate cand;
    int       kept = 0;

    (void)table_rng;
    while (kept < BEST_ITEMS) {
        uint32_t words[LVD_K_MAX + 1];
        int      k     = LVD_K_MIN + (int)lvd_rand_below(&rng, 57);
        int      ecode = (int)lvd_rand_below(&rng, 4);
        int      best;
        int      chosen = -1;

        setup(&cand, k, ecode, random_mask(&rng));
        for (int j = 0; j < cand.e; j++)
            cand.llr[j] = (int)lvd_rand_below(&rng, 3) - 1;
        engine_load(&cand, 0, words);
        probe_decode(&p, words, -1);
        best = p.best;

        for (int tied = best + 1; tied <= best + 2 && tied < LVD_STATES && chosen < 0; tied++) {
            lvd_result first, second;
            if (((p.end_metric[tied] - p.end_metric[best]) & 1023) != 0
                || slot_of_state(tied) == slot_of_state(best) || used[best][tied])
                continue;
            probe_decode(&other, words, tied);
            probe_result(&p, 0, &first);
            probe_result(&other, 0, &second);
            if (!same_word(&first, &second))
                chosen = tied;
        }
        if (chosen < 0)
            continue;

        used[best][chosen] = 1;
        add_probed(file, &cand, &p);
        kept++;
    }
}

// ============================================================================
// File table
// ============================================================================

typedef struct {
    const char *name;
    void      (*engine)(lvd_rng *, vector_file *);
    void      (*top)(lvd_rng *, record_list *);
} file_spec;

static const file_spec file_table[] = {
    { "eng_smoke",    gen_eng_smoke,    NULL             },
    { "eng_workload", gen_eng_workload, NULL             },
    { "eng_random",   gen_eng_random,   NULL             },
    { "eng_strong",   gen_eng_strong,   NULL             },
    { "eng_ties",     gen_eng_ties,     NULL             },
    { "top_smoke",    NULL,             gen_top_smoke    },
    { "top_workload", NULL,             gen_top_workload },
    { "top_burst",    NULL,             gen_top_burst    },
    { "top_burst3",   NULL,             gen_top_burst3   },
    { "top_random",   NULL,             gen_top_random   },
    { "top_k24",      NULL,             gen_top_k24      },
    { "top_errors",   NULL,             gen_top_errors   },
    { "eng_lists",    gen_eng_lists,    NULL             },
    { "top_lists",    NULL,             gen_top_lists    },
    { "eng_rows",     gen_eng_rows,     NULL             },
    { "eng_best",     gen_eng_best,     NULL             }
};

#define FILE_COUNT ((int)(sizeof file_table / sizeof file_table[0]))

static int make_directory(const char *dir)
{
    char path[1024];

    snprintf(path, sizeof path, "%s", dir);
    for (char *p = path + 1; *p; p++) {
        if (*p != '/')
            continue;
        *p = 0;
        mkdir(path, 0777);
        *p = '/';
    }
    if (mkdir(path, 0777) != 0 && errno != EEXIST) {
        fprintf(stderr, "lvd_model: cannot create %s: %s\n", dir,
                strerror(errno));
        return 1;
    }
    return 0;
}

int lvd_generate_all(const char *dir, uint64_t seed, int quiet)
{
    int failed = make_directory(dir);

    if (!quiet) {
        printf("%-14s %6s %6s %6s %6s %6s %8s %8s %8s %7s\n", "file",
               "items", "pass", "fail", "error", "mask", "fp_ties",
               "win_ties", "lst_ties", "spread");
    }

    for (int n = 0; n < FILE_COUNT && !failed; n++) {
        const file_spec *spec = &file_table[n];
        vector_file file;
        lvd_rng     rng;

        memset(&file, 0, sizeof file);
        memset(&lvd_stat, 0, sizeof lvd_stat);
        rng.state = seed * 0x100000001b3ull + (uint64_t)n;

        if (spec->engine) {
            spec->engine(&rng, &file);
        } else {
            record_list list = { NULL, 0, 0 };
            spec->top(&rng, &list);
            emit_top(&list, &file);
            file.wrong_masks = list.wrong_masks;
            free_records(&list);
        }

        failed |= write_file(&file, dir, spec->name, seed);
        if (!quiet) {
            printf("%-14s %6ld %6ld %6ld %6ld %6ld %8ld %8ld %8ld %7ld\n",
                   spec->name, file.items, file.passes, file.failures,
                   file.errors, file.wrong_masks, lvd_stat.first_pass_ties,
                   lvd_stat.window_ties, lvd_stat.list_ties,
                   lvd_stat.max_spread);
        }
        free(file.words);
    }
    return failed;
}

// ============================================================================
// Check against committed vectors
// ============================================================================

static int same_contents(const char *left, const char *right)
{
    FILE *a = fopen(left, "rb");
    FILE *b = fopen(right, "rb");
    int   same = a && b;

    while (same) {
        int ca = fgetc(a);
        int cb = fgetc(b);
        if (ca != cb)
            same = 0;
        if (ca == EOF || cb == EOF)
            break;
    }
    if (a)
        fclose(a);
    if (b)
        fclose(b);
    return same;
}

int lvd_check_all(const char *dir, const char *reference, uint64_t seed)
{
    int failed = lvd_generate_all(dir, seed, 1);

    for (int n = 0; n < FILE_COUNT; n++) {
        char fresh[1024];
        char kept[1024];

        snprintf(fresh, sizeof fresh, "%s/%s.hex", dir, file_table[n].name);
        snprintf(kept, sizeof kept, "%s/%s.hex", reference,
                 file_table[n].name);
        if (same_contents(fresh, kept)) {
            printf("same     %s\n", kept);
        } else {
            printf("DIFFERS  %s\n", kept);
            failed = 1;
        }
    }
    return failed;
}

// ============================================================================
// Verify a vector file against the model
// ============================================================================

static lvd_word *read_words(const char *path, long *count)
{
    FILE     *in = fopen(path, "r");
    char      line[256];
    lvd_word *words = NULL;
    long      capacity = 0;

    *count = 0;
    if (!in) {
        fprintf(stderr, "lvd_model: cannot read %s\n", path);
        return NULL;
    }
    while (fgets(line, sizeof line, in)) {
        if (line[0] == '/' && line[1] == '/')
            continue;
        if (*count == capacity) {
            capacity = capacity ? 2 * capacity : 4096;
            words = realloc(words, (size_t)capacity * sizeof *words);
        }
        lvd_word *word = &words[*count];
        if (sscanf(line, "%8x%8x%8x%8x", &word->w[3], &word->w[2],
                   &word->w[1], &word->w[0]) != 4) {
            fprintf(stderr, "lvd_model: bad line in %s: %s", path, line);
            fclose(in);
            free(words);
            return NULL;
        }
        (*count)++;
    }
    fclose(in);
    return words;
}

static int same_result(const lvd_word *word, const lvd_result *res, long item,
                       const char *path)
{
    lvd_word expected;

    lvd_result_word(res, &expected);
    if (memcmp(expected.w, word->w, sizeof expected.w) == 0)
        return 1;
    printf("%s: item %ld expects %08x%08x%08x, model gives %08x%08x%08x\n",
           path, item, word->w[2], word->w[1], word->w[0], expected.w[2],
           expected.w[1], expected.w[0]);
    return 0;
}

int lvd_verify_file(const char *path)
{
    long      count;
    lvd_word *words = read_words(path, &count);
    const char *base = strrchr(path, '/');
    int       engine;
    long      items, at = 1, mismatches = 0;

    if (!words || count < 1)
        return 1;
    base = base ? base + 1 : path;
    engine = strncmp(base, "eng_", 4) == 0;
    items = words[0].w[0] & 0xffff;

    lvd_top *top = malloc(sizeof *top);
    lvd_top_reset(top);

    for (long item = 0; item < items; item++) {
        lvd_result res;
        int length = (int)(words[at].w[0] & (engine ? 0xff : 0xffff));
        at++;
        if (at + length >= count) {
            printf("%s: file ends inside item %ld\n", path, item);
            mismatches++;
            break;
        }

        if (engine) {
            uint32_t load[LVD_K_MAX + 1];
            for (int n = 0; n < length && n <= LVD_K_MAX; n++)
                load[n] = words[at + n].w[0];
            lvd_engine_decode(load, length, &res);
        } else {
            int results = 0;
            for (int b = 0; b < length; b++) {
                const lvd_word *word = &words[at + b];
                uint64_t data = word->w[0] | ((uint64_t)(word->w[1] & 0xffff)
                                              << 32);
                int llr[8];
                lvd_result out;
                for (int lane = 0; lane < 8; lane++) {
                    int value = (int)((data >> (6 * lane)) & 63);
                    llr[lane] = value >= 32 ? value - 64 : value;
                }
                if (lvd_top_beat(top, llr, (word->w[1] >> 16) & 1,
                                 word->w[2], &out)) {
                    if (results++ == 0)
                        res = out;
                }
            }
            if (results != 1) {
                printf("%s: record %ld gives %d results\n", path, item,
                       results);
                mismatches++;
                at += length + 1;
                continue;
            }
        }

        at += length;
        mismatches += !same_result(&words[at], &res, item, path);
        at++;
    }

    if (at != count) {
        printf("%s: %ld words after the last item\n", path, count - at);
        mismatches++;
    }
    printf("%s: %ld items, %ld mismatches\n", path, items, mismatches);
    free(top);
    free(words);
    return mismatches != 0;
}
