// Traffic generation

#pragma once

#include "tb.hpp"

namespace tb {

void generate_traffic(Testbench &t);

}  // namespace tb
