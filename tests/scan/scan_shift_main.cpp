#include <memory>
#include "Vscan_shift_tb.h"
#include "verilated.h"

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->quiet(true);
  auto bench = std::make_unique<Vscan_shift_tb>(context.get());

  while (!context->gotFinish()) {
    bench->eval();
    if (!bench->eventsPending()) {
      break;
    }
    context->time(bench->nextTimeSlot());
  }
  bench->final();

  return bench->failed ? 1 : 0;
}
