/* ---------------------------------------------------------------
 * vcd_cycles.c  settled toggles of a VCD, per net or per cycle
 * --------------------------------------------------------------- */

#include <errno.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

/* ===============================================================
 * Nets of the map
 * =============================================================== */

typedef struct {
    char *code;
    int first_load;
    int64_t changed_at;
    int64_t toggles;
    unsigned char settled, latest;
} Net;

typedef struct {
    int group;
    double joules;
    int next;
} Load;

static Net *nets;
static int net_count, net_room;
static Load *loads;
static int load_count, load_room;
static int *table;
static size_t table_size;

static void fail(const char *message, const char *detail)
{
    fprintf(stderr, "vcd_cycles: %s%s%s\n", message, detail ? " " : "", detail ? detail : "");
    exit(1);
}

static size_t hash(const char *code)
{
    size_t value = 1469598103934665603ULL;
    for (; *code; code++)
        value = (value ^ (unsigned char)*code) * 1099511628211ULL;
    return value;
}

static int find(const char *code)
{
    size_t slot = hash(code) & (table_size - 1);
    while (table[slot] >= 0) {
        if (strcmp(nets[table[slot]].code, code) == 0)
            return table[slot];
        slot = (slot + 1) & (table_size - 1);
    }
    return -1 - (int)slot;
}

static void add_load(const char *code, int group, double joules)
{
    int index = find(code);
    if (index < 0) {
        if (net_count == net_room) {
            net_room = net_room ? 2 * net_room : 1 << 16;
            nets = realloc(nets, net_room * sizeof *nets);
        }
        index = net_count++;
        table[-1 - find(code)] = index;
        nets[index] = (Net){strdup(code), -1, -1, 0, 2, 2};
    }
    if (load_count == load_room) {
        load_room = load_room ? 2 * load_room : 1 << 16;
        loads = realloc(loads, load_room * sizeof *loads);
    }
    loads[load_count] = (Load){group, joules, nets[index].first_load};
    nets[index].first_load = load_count++;
}

/* ===============================================================
 * Cycles
 * =============================================================== */

static int64_t period_ps, offset_ps;
static int64_t window_from = INT64_MIN, window_to = INT64_MAX;
static int group_count;
static double *energy;
static int64_t cycle_room = 0, last_cycle = -1;

/* A toggle at t belongs to the cycle whose window (from, to] holds it,
 * the window opening offset_ps before its rising edge. */
static int64_t cycle_of(int64_t time)
{
    int64_t shifted = time + offset_ps;
    return shifted <= 0 ? -1 : (shifted + period_ps - 1) / period_ps - 1;
}

static void count(Net *net)
{
    if (net->settled < 2 && net->latest < 2 && net->settled != net->latest) {
        if (net->changed_at > window_from && net->changed_at <= window_to)
            net->toggles++;
        if (energy) {
            int64_t cycle = cycle_of(net->changed_at);
            if (cycle >= 0) {
                if (cycle >= cycle_room) {
                    int64_t room = cycle_room ? cycle_room : 4096;
                    while (room <= cycle)
                        room *= 2;
                    energy = realloc(energy, room * group_count * sizeof *energy);
                    memset(energy + cycle_room * group_count, 0, (room - cycle_room) * group_count * sizeof *energy);
                    cycle_room = room;
                }
                for (int load = net->first_load; load >= 0; load = loads[load].next)
                    energy[cycle * group_count + loads[load].group] += loads[load].joules;
                if (cycle > last_cycle)
                    last_cycle = cycle;
            }
        }
    }
    net->settled = net->latest;
}

/* ===============================================================
 * Reading
 * =============================================================== */

static void read_map(const char *path)
{
    FILE *file = fopen(path, "r");
    if (!file)
        fail("cannot read", path);
    char code[64];
    int group;
    double joules;
    int fields;
    while ((fields = fscanf(file, "%63s %d %lf", code, &group, &joules)) == 3) {
        if (group < 0)
            fail("negative group in", path);
        if (group >= group_count)
            group_count = group + 1;
        add_load(code, group, joules);
    }
    if (fields != EOF)
        fail("cannot parse", path);
    fclose(file);
    if (!net_count)
        fail("no net in", path);
}

static void read_vcd(const char *path)
{
    FILE *file = fopen(path, "r");
    if (!file)
        fail("cannot read", path);
    char *line = NULL;
    size_t room = 0;
    ssize_t length;
    int body = 0;
    int64_t time = 0, line_number = 0;
    while ((length = getline(&line, &room, file)) > 0) {
        line_number++;
        while (length && (line[length - 1] == '\n' || line[length - 1] == '\r'))
            line[--length] = 0;
        if (!body) {
            if (strstr(line, "$enddefinitions"))
                body = 1;
            continue;
        }
        if (!length || line[0] == '$')
            continue;
        char kind = line[0];
        if (kind == '#') {
            char *end;
            errno = 0;
            time = strtoll(line + 1, &end, 10);
            if (errno || *end)
                fail("cannot parse a time:", line);
            continue;
        }
        if (kind == 'b' || kind == 'B' || kind == 'r' || kind == 'R')
            continue;
        unsigned char value;
        switch (kind) {
        case '0': value = 0; break;
        case '1': value = 1; break;
        case 'x': case 'X': case 'z': case 'Z': value = 2; break;
        default: fail("cannot parse a line:", line);
        }
        int index = find(line + 1);
        if (index < 0)
            continue;
        Net *net = &nets[index];
        if (net->changed_at != time) {
            count(net);
            net->changed_at = time;
        }
        net->latest = value;
    }
    free(line);
    if (!body)
        fail("no $enddefinitions in", path);
    if (ferror(file))
        fail("read error in", path);
    fclose(file);
    for (int index = 0; index < net_count; index++)
        count(&nets[index]);
}

/* ===============================================================
 * Main
 * =============================================================== */

int main(int argc, char **argv)
{
    if ((argc != 7 && argc != 9) || (strcmp(argv[1], "toggles") && strcmp(argv[1], "cycles")))
        fail("usage: vcd_cycles toggles|cycles VCD MAP PERIOD_PS OFFSET_PS OUTPUT [FROM_PS TO_PS]", NULL);
    if (argc == 9) {
        window_from = atoll(argv[7]);
        window_to = atoll(argv[8]);
    }
    period_ps = atoll(argv[4]);
    offset_ps = atoll(argv[5]);
    if (period_ps <= 0 || offset_ps < 0 || offset_ps >= period_ps)
        fail("bad period or offset", NULL);

    table_size = 1 << 23;
    table = malloc(table_size * sizeof *table);
    memset(table, 0xff, table_size * sizeof *table);
    read_map(argv[3]);
    if ((size_t)net_count * 2 > table_size)
        fail("map too large", NULL);
    if (!strcmp(argv[1], "cycles"))
        energy = calloc(1, sizeof *energy);
    read_vcd(argv[2]);

    FILE *out = fopen(argv[6], "w");
    if (!out)
        fail("cannot write", argv[6]);
    if (!strcmp(argv[1], "toggles")) {
        for (int index = 0; index < net_count; index++)
            fprintf(out, "%s %lld\n", nets[index].code, (long long)nets[index].toggles);
    } else {
        if (last_cycle < 0)
            fail("no toggle in any cycle", NULL);
        for (int64_t cycle = 0; cycle <= last_cycle; cycle++) {
            fprintf(out, "%lld", (long long)cycle);
            for (int group = 0; group < group_count; group++)
                fprintf(out, " %.6e", energy[cycle * group_count + group]);
            fputc('\n', out);
        }
    }
    if (fclose(out))
        fail("cannot write", argv[6]);
    return 0;
}
