// ============================================================================
// lvd_main.c: command line, self-checks and loss comparison
// ============================================================================

#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <time.h>

#include "lvd_model.h"

extern int lvd_abort_on_range;

// ============================================================================
// Self-checks
// ============================================================================

static int report(const char *name, int ok, const char *detail)
{
    printf("%-5s %-34s %s\n", ok ? "ok" : "FAIL", name, detail);
    return !ok;
}

static int check_crc(void)
{
    static const char text[] = "123456789";
    uint8_t bits[72];
    char    detail[64];

    for (int n = 0; n < 72; n++)
        bits[n] = (uint8_t)((text[n / 8] >> (7 - n % 8)) & 1);
    unsigned crc = lvd_crc16(bits, 72);
    snprintf(detail, sizeof detail, "CRC of \"123456789\" is 0x%04x", crc);
    return report("crc16 known answer", crc == 0x31c3, detail);
}

static int check_encoder(void)
{
    uint8_t c[LVD_K_MAX] = { 0 };
    uint8_t rotated[LVD_K_MAX];
    uint8_t code[3][LVD_K_MAX];
    uint8_t rotated_code[3][LVD_K_MAX];
    int     weight = 0, wrapped = 0;
    char    detail[96];

    c[5] = 1;
    lvd_encode(c, 40, code);
    for (int n = 0; n < 3; n++) {
        for (int i = 0; i < 40; i++)
            weight += code[n][i];
    }

    // Rotating the input rotates the code, across the wrap too
    for (int i = 0; i < 40; i++)
        c[i] = (uint8_t)((i * 7 + i / 3) % 5 < 2);
    for (int i = 0; i < 40; i++)
        rotated[i] = c[(i + 37) % 40];
    lvd_encode(c, 40, code);
    lvd_encode(rotated, 40, rotated_code);
    for (int n = 0; n < 3; n++) {
        for (int i = 0; i < 40; i++)
            wrapped += rotated_code[n][i] != code[n][(i + 37) % 40];
    }

    snprintf(detail, sizeof detail, "impulse weight %d, %d rotation "
             "mismatches", weight, wrapped);
    return report("encoder impulse and rotation", weight == 15
                  && wrapped == 0, detail);
}

static int check_interleaver(void)
{
    int  wrong = 0, cases = 0;
    char detail[64];

    for (int k = LVD_K_MIN; k <= LVD_K_MAX; k++) {
        int seen[LVD_K_MAX] = { 0 };
        for (int i = 0; i < k; i++) {
            int q = lvd_interleave_position(i, k);
            cases++;
            if (q != lvd_interleave_brute(i, k) || q < 0 || q >= k || seen[q])
                wrong++;
            else
                seen[q] = 1;
        }
    }
    snprintf(detail, sizeof detail, "%d positions, %d wrong", cases, wrong);
    return report("q(i) against brute force", wrong == 0, detail);
}

// Clean candidates decode for every K and ECODE up to a code rate of 0.95.
// Level 1 fails often at K = 70 and 71, where the first pass misplaces the
// start state, and the floating-point decoder fails the same candidates.
static int check_clean(lvd_rng *rng)
{
    int  cases = 0, wrong = 0, skipped = 0;
    char detail[96];

    for (int k = LVD_K_MIN; k <= LVD_K_MAX; k++) {
        for (int ecode = 0; ecode < 6; ecode++) {
            int e = lvd_e_of_ecode(ecode);
            if (100 * k > 95 * e) {
                skipped++;
                continue;
            }
            for (int copy = 0; copy < 4; copy++) {
                uint8_t  c[LVD_K_MAX], sent[LVD_E_MAX];
                int      llr[LVD_E_MAX], acc[LVD_BUFFER_MAX];
                uint32_t words[LVD_K_MAX + 1];
                unsigned mask = (unsigned)(lvd_rand(rng) & 0xffff);
                uint64_t info = 0;
                int      low  = copy < 2 ? 8 : 20;
                lvd_result res;

                for (int n = 0; n < k - 16; n++) {
                    c[n] = (uint8_t)(lvd_rand(rng) & 1);
                    info |= (uint64_t)c[n] << n;
                }
                lvd_attach_crc(c, k, mask);
                lvd_rate_match(c, k, e, sent);
                for (int j = 0; j < e; j++) {
                    int magnitude = low + (int)lvd_rand_below(rng, 12);
                    llr[j] = sent[j] ? -magnitude : magnitude;
                }
                lvd_derate(llr, e, k, acc);
                lvd_load_words(mask, k, e, 5, acc, words);
                lvd_engine_decode(words, k + 1, &res);

                cases++;
                if (!res.pass || res.info != info || res.tag != 5
                    || res.k != (unsigned)k) {
                    wrong++;
                    printf("      clean K = %d ECODE %d fails (pass %u "
                           "rank %u)\n", k, ecode, res.pass, res.rank);
                }
            }
        }
    }
    snprintf(detail, sizeof detail, "%d candidates, %d wrong, %d pairs "
             "above rate 0.95 skipped", cases, wrong, skipped);
    return report("clean decode, every K and ECODE", wrong == 0, detail);
}

static double gauss(lvd_rng *rng)
{
    double u1 = ((lvd_rand(rng) >> 11) + 1.0) / 9007199254740993.0;
    double u2 = (lvd_rand(rng) >> 11) / 9007199254740992.0;
    return sqrt(-2.0 * log(u1)) * cos(6.283185307179586 * u2);
}

// Every decode checks the range and aborts on a violation
static int check_range(lvd_rng *rng)
{
    long candidates = 0;
    char detail[96];

    memset(&lvd_stat, 0, sizeof lvd_stat);
    for (int n = 0; n < 3000; n++) {
        int      k     = LVD_K_MIN + (int)lvd_rand_below(rng, 57);
        int      ecode = (int)lvd_rand_below(rng, 6);
        int      e     = lvd_e_of_ecode(ecode);
        double   sigma = (n % 3 == 0) ? 0.0 : 0.2 * (n % 10);
        int      scale = n % 2 ? 31 : 8;
        uint8_t  c[LVD_K_MAX], sent[LVD_E_MAX];
        int      llr[LVD_E_MAX], acc[LVD_BUFFER_MAX];
        uint32_t words[LVD_K_MAX + 1];
        lvd_result res;

        for (int j = 0; j < k - 16; j++)
            c[j] = (uint8_t)(lvd_rand(rng) & 1);
        lvd_attach_crc(c, k, 0x1234);
        lvd_rate_match(c, k, e, sent);
        for (int j = 0; j < e; j++) {
            double value = scale * ((sent[j] ? -1.0 : 1.0) + sigma * gauss(rng));
            long   q = lround(value);
            llr[j] = (int)(q < -32 ? -32 : q > 31 ? 31 : q);
        }
        lvd_derate(llr, e, k, acc);
        lvd_load_words(0x1234, k, e, 0, acc, words);
        lvd_engine_decode(words, k + 1, &res);
        candidates++;
    }
    snprintf(detail, sizeof detail, "%ld candidates, largest compared "
             "spread %ld", candidates, lvd_stat.max_spread);
    return report("metric range, noisy and strong", lvd_stat.max_spread
                  <= LVD_METRIC_SPREAD && lvd_stat.range_violations == 0,
                  detail);
}

// Without shift and saturation a strong level-8 candidate must break the
// bound, which shows that the range check can fire
static int check_range_detects(lvd_rng *rng)
{
    int      k = 80, e = 576;
    uint8_t  c[LVD_K_MAX], sent[LVD_E_MAX];
    int      llr[LVD_E_MAX], acc[LVD_BUFFER_MAX], soft[LVD_K_MAX][3];
    lvd_result res;
    char     detail[96];

    for (int j = 0; j < k - 16; j++)
        c[j] = (uint8_t)(lvd_rand(rng) & 1);
    lvd_attach_crc(c, k, 0);
    lvd_rate_match(c, k, e, sent);
    for (int j = 0; j < e; j++)
        llr[j] = sent[j] ? -20 : 20;
    lvd_derate(llr, e, k, acc);
    for (int i = 0; i < k; i++) {
        int position = lvd_interleave_position(i, k);
        for (int n = 0; n < 3; n++)
            soft[i][n] = acc[n * k + position];
    }

    memset(&lvd_stat, 0, sizeof lvd_stat);
    lvd_abort_on_range = 0;
    lvd_decode_soft(k, 0, 0, soft, &res, NULL);
    lvd_abort_on_range = 1;

    snprintf(detail, sizeof detail, "%ld violations, spread %ld, pass %u",
             lvd_stat.range_violations, lvd_stat.max_spread, res.pass);
    return report("range check fires without shift", lvd_stat.range_violations
                  > 0, detail);
}

static int check_wrong_mask(lvd_rng *rng)
{
    int      k = 40, e = 288;
    uint8_t  c[LVD_K_MAX], sent[LVD_E_MAX];
    int      llr[LVD_E_MAX], acc[LVD_BUFFER_MAX];
    uint32_t words[LVD_K_MAX + 1];
    lvd_result right, wrong;

    for (int j = 0; j < k - 16; j++)
        c[j] = (uint8_t)(lvd_rand(rng) & 1);
    lvd_attach_crc(c, k, 0xbeef);
    lvd_rate_match(c, k, e, sent);
    for (int j = 0; j < e; j++)
        llr[j] = sent[j] ? -12 : 12;
    lvd_derate(llr, e, k, acc);
    lvd_load_words(0xbeef, k, e, 0, acc, words);
    lvd_engine_decode(words, k + 1, &right);
    lvd_load_words(0xbeee, k, e, 0, acc, words);
    lvd_engine_decode(words, k + 1, &wrong);

    return report("wrong mask fails CRC", right.pass && !wrong.pass
                  && wrong.rank == 0 && wrong.dist == 0
                  && wrong.info == right.info, "");
}

static int top_case(const int *lasts, int beats, uint32_t first_desc,
                    unsigned error)
{
    lvd_top   *top = malloc(sizeof *top);
    int        llr[8] = { 0 };
    int        results = 0, ok = 1;
    lvd_result res;

    lvd_top_reset(top);
    for (int b = 0; b < beats; b++) {
        uint32_t desc = b == 0 ? first_desc : 0x00500000u;
        if (lvd_top_beat(top, llr, lasts[b], desc, &res)) {
            results++;
            ok &= res.error == error && res.tag == (first_desc >> 26)
                && res.info == 0 && res.pass == 0;
        }
    }
    free(top);
    return ok && results == 1;
}

// Descriptor at level 1 with K = 40 and tag 9 is nine beats long
static int check_framing(void)
{
    int  lasts[16] = { 0 };
    int  wrong = 0;
    uint32_t good = (9u << 26) | (40u << 16) | 0x1111;

    lasts[8] = 1;
    wrong += !top_case(lasts, 9, good, LVD_ERROR_NONE);
    wrong += !top_case(lasts, 9, (9u << 26) | (23u << 16), LVD_ERROR_K);
    wrong += !top_case(lasts, 9, good | (6u << 23), LVD_ERROR_ECODE);
    wrong += !top_case(lasts, 1, (9u << 26) | (127u << 16), LVD_ERROR_K);

    memset(lasts, 0, sizeof lasts);
    lasts[4] = 1;
    wrong += !top_case(lasts, 5, good, LVD_ERROR_FRAMING);

    memset(lasts, 0, sizeof lasts);
    lasts[12] = 1;
    wrong += !top_case(lasts, 13, good, LVD_ERROR_FRAMING);

    char detail[64];
    snprintf(detail, sizeof detail, "6 cases, %d wrong", wrong);
    return report("descriptor and framing checks", wrong == 0, detail);
}

int lvd_selftest(void)
{
    lvd_rng rng = { 12345 };
    int     failed = 0;

    failed |= check_crc();
    failed |= check_encoder();
    failed |= check_interleaver();
    failed |= check_clean(&rng);
    failed |= check_range(&rng);
    failed |= check_range_detects(&rng);
    failed |= check_wrong_mask(&rng);
    failed |= check_framing();
    printf("%s\n", failed ? "SELFTEST FAIL" : "SELFTEST PASS");
    return failed;
}

// ============================================================================
// Loss against the floating-point decoder
// ============================================================================

typedef struct {
    int    k;
    int    ecode;
    double ebn0[4];
} loss_case;

// Counts block errors: a block is right only when its CRC passes with the
// sent information bits
static void run_point(lvd_rng *rng, int k, int ecode, double ebn0, long blocks,
                      long *fixed_errors, long *float_errors)
{
    int    e     = lvd_e_of_ecode(ecode);
    double esn0  = pow(10.0, ebn0 / 10.0) * k / e;
    double sigma = sqrt(1.0 / (2.0 * esn0));

    *fixed_errors = 0;
    *float_errors = 0;
    for (long n = 0; n < blocks; n++) {
        uint8_t  c[LVD_K_MAX], sent[LVD_E_MAX], bits[LVD_K_MAX];
        int      llr[LVD_E_MAX], acc[LVD_BUFFER_MAX];
        double   real_acc[LVD_BUFFER_MAX];
        uint32_t words[LVD_K_MAX + 1];
        unsigned mask = (unsigned)(lvd_rand(rng) & 0xffff);
        uint64_t info = 0;
        int      pass;
        lvd_result res;

        for (int j = 0; j < k - 16; j++) {
            c[j] = (uint8_t)(lvd_rand(rng) & 1);
            info |= (uint64_t)c[j] << j;
        }
        lvd_attach_crc(c, k, mask);
        lvd_rate_match(c, k, e, sent);

        for (int j = 0; j < 3 * k; j++)
            real_acc[j] = 0.0;
        for (int j = 0; j < e; j++) {
            double y = (sent[j] ? -1.0 : 1.0) + sigma * gauss(rng);
            long   q = lround(8.0 * y);
            llr[j] = (int)(q < -32 ? -32 : q > 31 ? 31 : q);
            real_acc[j % (3 * k)] += y;
        }

        lvd_derate(llr, e, k, acc);
        lvd_load_words(mask, k, e, 0, acc, words);
        lvd_engine_decode(words, k + 1, &res);
        if (!res.pass || res.info != info)
            (*fixed_errors)++;

        lvd_float_decode(k, mask, real_acc, &pass, bits);
        int right = pass;
        for (int j = 0; j < k - 16 && right; j++)
            right = bits[j] == c[j];
        if (!right)
            (*float_errors)++;
    }
}

// Eb/N0 at which the floating-point curve reaches a block error rate, by
// log-linear interpolation, or NAN outside the measured points
static double float_ebn0_at(const double *ebn0, const double *rate,
                            double target)
{
    for (int p = 0; p + 1 < 4; p++) {
        if (rate[p] >= target && target >= rate[p + 1] && rate[p + 1] > 0.0
            && rate[p] > rate[p + 1]) {
            double fraction = (log(target) - log(rate[p]))
                            / (log(rate[p + 1]) - log(rate[p]));
            return ebn0[p] + fraction * (ebn0[p + 1] - ebn0[p]);
        }
    }
    return NAN;
}

int lvd_loss(const char *rst_path, long blocks, uint64_t seed)
{
    static const loss_case cases[2] = {
        { 40, 1, { 0.0, 1.0, 2.0, 3.0 } },
        { 80, 3, { 0.0, 0.5, 1.0, 1.5 } }
    };
    static const char *rule = "   ====  ====  ==========  ==============  "
                              "===========  =========";
    lvd_rng rng = { seed };
    char    rows[8][112];
    clock_t begin = clock();

    for (int n = 0; n < 2; n++) {
        double float_rate[4], fixed_rate[4];

        for (int p = 0; p < 4; p++) {
            long fixed_errors, float_errors;
            run_point(&rng, cases[n].k, cases[n].ecode, cases[n].ebn0[p],
                      blocks, &fixed_errors, &float_errors);
            float_rate[p] = (double)float_errors / blocks;
            fixed_rate[p] = (double)fixed_errors / blocks;
        }

        for (int p = 0; p < 4; p++) {
            double same = float_ebn0_at(cases[n].ebn0, float_rate,
                                        fixed_rate[p]);
            char   loss[16];
            if (isnan(same))
                snprintf(loss, sizeof loss, "--");
            else
                snprintf(loss, sizeof loss, "%.2f", cases[n].ebn0[p] - same);
            snprintf(rows[4 * n + p], sizeof rows[0],
                     "   %-4d  %-4d  %-10.1f  %-14.4f  %-11.4f  %s",
                     cases[n].k, lvd_e_of_ecode(cases[n].ecode),
                     cases[n].ebn0[p], float_rate[p], fixed_rate[p], loss);
            printf("%s\n", rows[4 * n + p]);
        }
    }
    printf("%ld blocks a point, %.1f s\n", blocks,
           (double)(clock() - begin) / CLOCKS_PER_SEC);

    if (!rst_path)
        return 0;
    FILE *out = fopen(rst_path, "w");
    if (!out) {
        fprintf(stderr, "lvd_model: cannot write %s\n", rst_path);
        return 1;
    }
    fprintf(out, "%s\n", rule);
    fprintf(out, "   K     E     Eb/N0 (dB)  BLER, floating  BLER, model  "
            "Loss (dB)\n");
    fprintf(out, "%s\n", rule);
    for (int n = 0; n < 8; n++)
        fprintf(out, "%s\n", rows[n]);
    fprintf(out, "%s\n", rule);
    return fclose(out) != 0;
}

// ============================================================================
// Noise scan for the vector generator's channel
// ============================================================================

static int scan(int k, int ecode, int sigma256, long count)
{
    lvd_rng rng = { 99 };
    int     e = lvd_e_of_ecode(ecode);
    long    passes = 0;

    for (long n = 0; n < count; n++) {
        uint8_t  c[LVD_K_MAX], sent[LVD_E_MAX];
        int      llr[LVD_E_MAX], acc[LVD_BUFFER_MAX];
        uint32_t words[LVD_K_MAX + 1];
        uint64_t info = 0;
        lvd_result res;

        for (int j = 0; j < k - 16; j++) {
            c[j] = (uint8_t)(lvd_rand(&rng) & 1);
            info |= (uint64_t)c[j] << j;
        }
        lvd_attach_crc(c, k, 0x5555);
        lvd_rate_match(c, k, e, sent);
        for (int j = 0; j < e; j++) {
            int64_t mean  = (int64_t)(sent[j] ? -8 : 8) << 40;
            int64_t value = mean + (int64_t)sigma256 * lvd_gauss_fixed(&rng);
            double  q     = floor((double)value / 1099511627776.0 + 0.5);
            llr[j] = (int)(q < -32 ? -32 : q > 31 ? 31 : q);
        }
        lvd_derate(llr, e, k, acc);
        lvd_load_words(0x5555, k, e, 0, acc, words);
        lvd_engine_decode(words, k + 1, &res);
        passes += res.pass && res.info == info;
    }
    printf("K %d ECODE %d sigma %.2f: %ld of %ld pass\n", k, ecode,
           sigma256 / 256.0, passes, count);
    return 0;
}

// ============================================================================
// Command line
// ============================================================================

static void usage(void)
{
    fprintf(stderr,
            "usage: lvd_model --selftest\n"
            "       lvd_model --gen DIR [--seed N]\n"
            "       lvd_model --check DIR REFERENCE [--seed N]\n"
            "       lvd_model --verify FILE...\n"
            "       lvd_model --loss [RST] [--blocks N]\n"
            "       lvd_model --scan K ECODE SIGMA256 COUNT\n");
}

int main(int argc, char **argv)
{
    uint64_t seed = 1;
    long     blocks = 2000;

    for (int n = 1; n + 1 < argc; n++) {
        if (strcmp(argv[n], "--seed") == 0)
            seed = strtoull(argv[n + 1], NULL, 10);
        if (strcmp(argv[n], "--blocks") == 0)
            blocks = strtol(argv[n + 1], NULL, 10);
    }

    if (argc >= 2 && strcmp(argv[1], "--selftest") == 0)
        return lvd_selftest();
    if (argc >= 3 && strcmp(argv[1], "--gen") == 0)
        return lvd_generate_all(argv[2], seed, 0);
    if (argc >= 4 && strcmp(argv[1], "--check") == 0)
        return lvd_check_all(argv[2], argv[3], seed);
    if (argc >= 3 && strcmp(argv[1], "--verify") == 0) {
        int failed = 0;
        for (int n = 2; n < argc; n++)
            failed |= lvd_verify_file(argv[n]);
        return failed;
    }
    if (argc >= 2 && strcmp(argv[1], "--loss") == 0) {
        const char *path = argc >= 3 && argv[2][0] != '-' ? argv[2] : NULL;
        return lvd_loss(path, blocks, seed);
    }
    if (argc >= 6 && strcmp(argv[1], "--scan") == 0)
        return scan(atoi(argv[2]), atoi(argv[3]), atoi(argv[4]),
                    atol(argv[5]));

    usage();
    return 1;
}
