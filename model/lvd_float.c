// ============================================================================
// lvd_float.c: floating-point list decoder for loss comparison
// ============================================================================

#include <math.h>
#include <string.h>

#include "lvd_model.h"

static const unsigned generator[3] = { 0133, 0171, 0165 };

typedef struct {
    double   metric;
    unsigned x;
    unsigned r;
} float_entry;

static int parity7(unsigned word)
{
    word &= 0x7f;
    word ^= word >> 4;
    word ^= word >> 2;
    word ^= word >> 1;
    return word & 1;
}

static double branch_metric(double soft[][3], int step, unsigned word)
{
    static uint8_t bits[128][3];
    static int     ready;
    double         metric = 0.0;

    if (!ready) {
        for (unsigned w = 0; w < 128; w++) {
            for (int n = 0; n < 3; n++)
                bits[w][n] = (uint8_t)parity7(w & generator[n]);
        }
        ready = 1;
    }

    for (int n = 0; n < 3; n++) {
        double y = soft[step][n];
        if (bits[word & 127][n])
            metric += y > 0.0 ? y : 0.0;
        else
            metric += y < 0.0 ? -y : 0.0;
    }
    return metric;
}

static int entry_before(const float_entry *a, const float_entry *b)
{
    if (a->metric != b->metric)
        return a->metric < b->metric;
    if (a->x != b->x)
        return a->x < b->x;
    return a->r < b->r;
}

// Same algorithm as the engine, without shift, saturation or wrap
void lvd_float_decode(int k, unsigned mask, const double *acc,
                      int *pass, uint8_t *bits)
{
    static uint8_t     decision[LVD_K_MAX][LVD_STATES];
    static double      margin[LVD_K_MAX][LVD_STATES];
    static uint8_t     list_key[LVD_K_MAX][LVD_STATES][LVD_LIST];
    static float_entry lists[LVD_STATES][LVD_LIST];
    static float_entry next_lists[LVD_STATES][LVD_LIST];
    double  soft[LVD_K_MAX][3];
    double  metric[LVD_STATES] = { 0.0 };
    double  next[LVD_STATES];
    int     counts[LVD_STATES];
    int     next_counts[LVD_STATES];
    uint8_t path[LVD_LIST][LVD_K_MAX];

    for (int i = 0; i < k; i++) {
        int position = lvd_interleave_position(i, k);
        for (int n = 0; n < 3; n++)
            soft[i][n] = acc[n * k + position];
    }

    // First pass
    for (int turn = 0; turn < 2; turn++) {
        for (int i = 0; i < k; i++) {
            for (unsigned target = 0; target < LVD_STATES; target++) {
                unsigned low   = (target & 31) * 2;
                unsigned input = target >> 5;
                double ma = metric[low]
                          + branch_metric(soft, i, (input << 6) | low);
                double mb = metric[low + 1]
                          + branch_metric(soft, i, (input << 6) | (low + 1));
                int x = mb < ma;

                next[target] = x ? mb : ma;
                if (turn == 1) {
                    decision[i][target] = (uint8_t)x;
                    margin[i][target] = fabs(ma - mb);
                }
            }
            memcpy(metric, next, sizeof metric);
        }
    }

    int best = 0;
    for (int s = 1; s < LVD_STATES; s++) {
        if (metric[s] < metric[best])
            best = s;
    }

    // Start state
    int    sigma[LVD_K_MAX + 1];
    double mu[LVD_K_MAX];
    sigma[k] = best;
    for (int i = k - 1; i >= 0; i--) {
        mu[i] = margin[i][sigma[i + 1]];
        sigma[i] = (sigma[i + 1] & 31) * 2 + decision[i][sigma[i + 1]];
    }

    int    start = 0;
    double best_reliability = -1.0;
    for (int p = 0; p < k; p++) {
        double reliability = mu[p];
        for (int n = 1; n < 6; n++) {
            if (mu[(p + n) % k] < reliability)
                reliability = mu[(p + n) % k];
        }
        if (reliability > best_reliability) {
            best_reliability = reliability;
            start = p;
        }
    }
    int start_state = sigma[start];

    // List pass
    memset(counts, 0, sizeof counts);
    lists[start_state][0].metric = 0.0;
    counts[start_state] = 1;

    for (int t = 0; t < k; t++) {
        int i = (start + t) % k;
        for (unsigned target = 0; target < LVD_STATES; target++) {
            unsigned    low   = (target & 31) * 2;
            unsigned    input = target >> 5;
            float_entry candidate[2][LVD_LIST];
            int         head[2] = { 0, 0 };
            int         count = 0;

            for (unsigned x = 0; x < 2; x++) {
                double step_metric = branch_metric(soft, i,
                                                   (input << 6) | (low + x));
                for (int r = 0; r < counts[low + x]; r++) {
                    candidate[x][r].metric = lists[low + x][r].metric
                                           + step_metric;
                    candidate[x][r].x = x;
                    candidate[x][r].r = (unsigned)r;
                }
            }

            // Two-way merge of lists already in order
            while (count < LVD_LIST && (head[0] < counts[low]
                                        || head[1] < counts[low + 1])) {
                int take = head[0] < counts[low] ? 0 : 1;
                if (head[0] < counts[low] && head[1] < counts[low + 1])
                    take = entry_before(&candidate[1][head[1]],
                                        &candidate[0][head[0]]);
                next_lists[target][count] = candidate[take][head[take]++];
                list_key[i][target][count] = (uint8_t)(take * 4
                                             + next_lists[target][count].r);
                count++;
            }
            next_counts[target] = count;
        }
        memcpy(lists, next_lists, sizeof lists);
        memcpy(counts, next_counts, sizeof counts);
    }

    // Tracebacks and CRC selection
    int released = -1;
    for (int rank0 = 0; rank0 < counts[start_state]; rank0++) {
        int state = start_state;
        int rank  = rank0;
        for (int t = k - 1; t >= 0; t--) {
            int i   = (start + t) % k;
            int key = list_key[i][state][rank];
            path[rank0][i] = (uint8_t)(state >> 5);
            state = (state & 31) * 2 + (key >> 2);
            rank  = key & 3;
        }
        if (released < 0 && lvd_crc_matches(path[rank0], k, mask))
            released = rank0;
    }

    *pass = released >= 0;
    memcpy(bits, path[released < 0 ? 0 : released], (size_t)k);
}
