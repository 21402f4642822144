// ============================================================================
// prim_check.cpp
// Checks of the primitive models against their rules
// ============================================================================

#include <cstdio>
#include <cstdlib>
#include <random>

#include "Vprim_check.h"
#include "verilated.h"
#include "verilated_syms.h"

static int passed = 0;
static int failed = 0;

static void expect(bool condition, const char* what, int cycle) {
  if (condition) {
    passed++;
  } else {
    failed++;
    if (failed <= 10) std::printf("FAIL %s in cycle %d\n", what, cycle);
  }
}

int main(int argc, char** argv) {
  bool broken = argc > 1 && std::string(argv[1]) == "--break";
  VerilatedContext context;
  context.randReset(2);
  Vprim_check top(&context);
  std::mt19937 random(7);
  top.eval();

  // IDDRX1F and ODDRX1F over random data
  int rise_value[512] = {0};
  int fall_value[512] = {0};
  for (int n = 0; n < 500; n++) {
    // Data set a quarter period before the rising edge
    rise_value[n] = random() & 1;
    top.d = rise_value[n];
    top.d0 = random() & 1;
    top.d1 = random() & 1;
    int d0 = top.d0;
    int d1 = top.d1;
    top.eval();
    top.sclk = 1;
    top.eval();
    if (n >= 1) {
      // Rising edge n presents the samples of edge n - 1 and the falling edge after it
      expect(top.q0 == (broken ? !rise_value[n - 1] : rise_value[n - 1]), "IDDRX1F Q0", n);
      expect(top.q1 == fall_value[n - 1], "IDDRX1F Q1", n);
    }
    expect(top.q == d0, "ODDRX1F first half", n);

    fall_value[n] = random() & 1;
    top.d = fall_value[n];
    top.d0 = !d0;
    top.d1 = !d1;
    top.eval();
    expect(top.q == d0, "ODDRX1F first half held", n);
    top.sclk = 0;
    top.eval();
    expect(top.q == d1, "ODDRX1F second half", n);
    if (n >= 1) {
      expect(top.q0 == rise_value[n - 1], "IDDRX1F Q0 held", n);
      expect(top.q1 == fall_value[n - 1], "IDDRX1F Q1 held", n);
    }
  }

  // BB
  for (int k = 0; k < 8; k++) {
    top.i = k & 1;
    top.t = (k >> 1) & 1;
    int pad = (k >> 2) & 1;
    top.b = top.t ? pad : top.i;
    top.eval();
    expect(top.b__en == !top.t, "BB enable", k);
    if (!top.t) expect(top.b__out == top.i, "BB drive", k);
    expect(top.o == top.b, "BB input", k);
  }

  // EHXPLLL outputs follow the harness through its public variables
  unsigned char* drive[3] = {nullptr, nullptr, nullptr};
  const char* names[3] = {"pll_clkop_drive", "pll_clkos_drive", "pll_lock_drive"};
  for (const auto& scope : *context.scopeNameMap()) {
    const VerilatedVarNameMap* vars = scope.second->varsp();
    if (!vars) continue;
    for (int k = 0; k < 3; k++) {
      auto found = vars->find(names[k]);
      if (found != vars->end()) drive[k] = static_cast<unsigned char*>(found->second.datap());
    }
  }
  expect(drive[0] && drive[1] && drive[2], "EHXPLLL drive variables found", 0);
  if (drive[0] && drive[1] && drive[2]) {
    for (int k = 0; k < 8; k++) {
      *drive[0] = k & 1;
      *drive[1] = (k >> 1) & 1;
      *drive[2] = (k >> 2) & 1;
      top.eval();
      expect(top.clkop == (k & 1), "EHXPLLL CLKOP", k);
      expect(top.clkos == ((k >> 1) & 1), "EHXPLLL CLKOS", k);
      expect(top.lock == ((k >> 2) & 1), "EHXPLLL LOCK", k);
    }
  }

  top.final();
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
