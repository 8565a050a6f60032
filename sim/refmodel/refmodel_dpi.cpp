// Reference model DPI-C functions

#include <cstdint>
#include <cstring>

#include "lipper_model.hpp"
#include "svdpi.h"

using namespace lipper;

namespace {
Table &table() {
  static Table t;
  return t;
}

uint64_t get64(const svBitVecVal *v, int word) {
  return uint64_t(v[2 * word]) | (uint64_t(v[2 * word + 1]) << 32);
}
}  // namespace

lipper::Table &refmodel_table() { return table(); }

extern "C" {

int refmodel_open(int handle, int aid, int tid, int role, int size_code, int retry_limit,
                  int link_mask, int win_start) {
  Header h;
  h.handle = handle;
  h.aid = aid;
  h.tid = tid;
  h.role = role;
  h.size_code = size_code;
  h.retry_limit = retry_limit;
  h.link_mask = link_mask;
  h.win_start = win_start;
  return table().open(h);
}

int refmodel_close(int handle) { return table().close(handle); }

// Apply a status record body of the link format, returns the response status
int refmodel_record(int radio, int type, const svBitVecVal *body, svBitVecVal *retry_mask,
                    svBitVecVal *drop_mask) {
  uint64_t w0 = get64(body, 0);
  int handle = int(w0 & 0x1fff);
  int aid = int((w0 >> 16) & 0xfff);
  int tid = int((w0 >> 28) & 0xf);
  int base = int((w0 >> 32) & 0xfff);
  Outcome o;
  if (type == 1) {
    RecipientRecord r{handle, aid, tid, base, get64(body, 1), int((w0 >> 48) & 0xff),
                      bool((w0 >> 56) & 1)};
    o = table().apply(radio, r);
  } else {
    OriginatorRecord r{handle, aid, tid, base, get64(body, 1), get64(body, 2)};
    o = table().apply(radio, r);
  }
  retry_mask[0] = uint32_t(o.retry_mask);
  retry_mask[1] = uint32_t(o.retry_mask >> 32);
  drop_mask[0] = uint32_t(o.drop_mask);
  drop_mask[1] = uint32_t(o.drop_mask >> 32);
  return o.status;
}

// Read one 288-bit row image of a window
void refmodel_row(int handle, int row, svBitVecVal *image) {
  RowImage im = table().win[handle].image(row);
  for (int k = 0; k < 9; k++) image[k] = im[k];
}

int refmodel_win_start(int handle) { return table().win[handle].hdr.win_start; }
int refmodel_high_sn(int handle) { return table().win[handle].hdr.high_sn; }

long long refmodel_counter(int index) { return (long long)table().counters[index]; }
}
