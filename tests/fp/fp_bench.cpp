// FP32 unit testbench

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <vector>

#include "verilated.h"

#if defined(UNIT_FMA)
#include "Vfp_fma.h"
typedef Vfp_fma Unit;
static const int OPERAND_COUNT = 3;
#elif defined(UNIT_ADD)
#include "Vfp_add.h"
typedef Vfp_add Unit;
static const int OPERAND_COUNT = 2;
#elif defined(UNIT_DIV)
#include "Vfp_div.h"
typedef Vfp_div Unit;
static const int OPERAND_COUNT = 2;
#endif

struct Vector {
    uint32_t operand[3];
    uint32_t expected;
};

static std::vector<Vector> read_vectors(const char* path) {
    std::vector<Vector> vectors;
    FILE* file = std::fopen(path, "r");
    if (!file) {
        std::printf("FAIL cannot open %s\n", path);
        std::exit(1);
    }
    Vector vector = {{0, 0, 0}, 0};
    while (true) {
        int fields = 0;
        for (int index = 0; index < OPERAND_COUNT; index++) {
            fields += std::fscanf(file, "%x", &vector.operand[index]);
        }
        fields += std::fscanf(file, "%x", &vector.expected);
        if (fields != OPERAND_COUNT + 1) break;
        vectors.push_back(vector);
    }
    std::fclose(file);
    return vectors;
}

static long mismatches = 0;

static void report(const Vector& vector, uint32_t got, const char* note) {
    mismatches++;
    if (mismatches > 10) return;
    std::printf("FAIL");
    for (int index = 0; index < OPERAND_COUNT; index++) {
        std::printf(" %08x", vector.operand[index]);
    }
    std::printf(" -> %08x, expected %08x%s\n", got, vector.expected, note);
}

static void tick(Unit& unit) {
    unit.clk = 1;
    unit.eval();
    unit.clk = 0;
    unit.eval();
}

#if defined(UNIT_FMA) || defined(UNIT_ADD)

// Stream one operation a cycle and check each result LATENCY cycles later
static void run(Unit& unit, const std::vector<Vector>& vectors) {
    long total = (long)vectors.size();
    unit.clk = 0;
    unit.eval();
    for (long cycle = 0; cycle < total + LATENCY; cycle++) {
        if (cycle < total) {
            const Vector& vector = vectors[cycle];
            unit.a = vector.operand[0];
#if defined(UNIT_FMA)
            unit.b = vector.operand[1];
            unit.c = vector.operand[2];
#else
            unit.c = vector.operand[1];
#endif
        }
        if (cycle >= LATENCY) {
            const Vector& vector = vectors[cycle - LATENCY];
            if (unit.y != vector.expected) report(vector, unit.y, "");
        }
        unit.eval();
        tick(unit);
        if (cycle > 0 && cycle % 50000 == 0) {
            std::printf("  %ld of %ld checked, %ld mismatches\n", cycle, total, mismatches);
            std::fflush(stdout);
        }
    }
}

#else

static uint64_t random_state = 12345;

static uint32_t random_word() {
    random_state = random_state * 6364136223846793005ULL + 1442695040888963407ULL;
    return (uint32_t)(random_state >> 33);
}

static void start(Unit& unit, const Vector& vector) {
    unit.start = 1;
    unit.a = vector.operand[0];
    unit.b = vector.operand[1];
    unit.eval();
    tick(unit);
    unit.start = 0;
}

// Check busy and done from a start to its result, scrambling the operands
static bool finish(Unit& unit) {
    for (int cycle = 1; cycle < DIVIDE_CYCLES; cycle++) {
        unit.a = random_word();
        unit.b = random_word();
        unit.eval();
        if (!unit.busy || unit.done) return false;
        tick(unit);
    }
    unit.eval();
    return unit.done && !unit.busy;
}

static void run(Unit& unit, const std::vector<Vector>& vectors) {
    long total = (long)vectors.size();
    long protocol_errors = 0;

    // Reset for a few cycles
    unit.clk = 0;
    unit.rst_n = 0;
    unit.start = 0;
    for (int cycle = 0; cycle < 4; cycle++) tick(unit);
    unit.rst_n = 1;
    unit.eval();
    if (unit.busy || unit.done) protocol_errors++;

    for (long index = 0; index < total; index++) {
        const Vector& vector = vectors[index];
        uint32_t choice = random_word() % 64;

        // Abandon some operations by a new start or by a reset
        if (choice == 0 || choice == 1) {
            Vector other = vectors[random_word() % total];
            start(unit, other);
            int cycles = 1 + random_word() % (DIVIDE_CYCLES - 1);
            for (int cycle = 1; cycle < cycles; cycle++) tick(unit);
            if (choice == 1) {
                unit.rst_n = 0;
                tick(unit);
                unit.rst_n = 1;
                unit.eval();
                if (unit.busy || unit.done) protocol_errors++;
            }
        }

        start(unit, vector);
        if (!finish(unit)) {
            protocol_errors++;
            if (protocol_errors <= 10) std::printf("FAIL busy or done out of step at vector %ld\n", index);
        }
        uint32_t result = unit.y;
        if (result != vector.expected) report(vector, result, "");

        // Hold the result for a few idle cycles, or start again at once
        int idle = random_word() % 3;
        for (int cycle = 0; cycle < idle; cycle++) {
            tick(unit);
            unit.eval();
            if (unit.done || unit.busy || unit.y != result) {
                protocol_errors++;
                if (protocol_errors <= 10) std::printf("FAIL result not held at vector %ld\n", index);
            }
        }
        if (index > 0 && index % 50000 == 0) {
            std::printf("  %ld of %ld checked, %ld mismatches\n", index, total, mismatches);
            std::fflush(stdout);
        }
    }
    mismatches += protocol_errors;
}

#endif

int main(int argc, char** argv) {
    if (argc < 2) {
        std::printf("usage: %s VECTORS\n", argv[0]);
        return 2;
    }
    Verilated::commandArgs(argc, argv);
    std::vector<Vector> vectors = read_vectors(argv[1]);
    if (vectors.empty()) {
        std::printf("FAIL no vectors in %s\n", argv[1]);
        return 1;
    }
    std::unique_ptr<Unit> unit(new Unit);
    run(*unit, vectors);
    unit->final();
    if (mismatches) {
        std::printf("FAILED: %ld mismatches in %zu vectors\n", mismatches, vectors.size());
        return 1;
    }
    std::printf("PASSED: %zu vectors\n", vectors.size());
    return 0;
}
