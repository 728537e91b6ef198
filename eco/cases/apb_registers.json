{
  "description": "Release 1.4 (functional ECO 1) at 24 containers: the register map of tests/cases/apb_registers.json with ERR_SELECT mapped at 0x210. It reads zero after a reset, only the whole address 0x210 selects it, a key built with a select of N or more counts once however many slots are zero, a key with every select below N does not count, any write clears it and a core reset clears it.",
  "num_containers": 24,
  "select_counter": true,
  "steps": [
    {"op": "apb_read", "address": "0x1e0", "expect": "0x00ffffff"},
    {"op": "apb_read", "address": "0x004", "expect": "0x03020100"},
    {"op": "apb_read", "address": "0x1f0", "expect": "0x0f0e0d0c"},
    {"op": "apb_write", "address": "0x028", "value": "0xffffffff"},
    {"op": "apb_read", "address": "0x028", "expect": "0x1f1f1f1f"},
    {"op": "apb_write", "address": "0x014", "value": "0x1", "expect_error": true},
    {"op": "apb_read", "address": "0x014", "expect": "0x0", "expect_error": true},
    {"op": "apb_read", "address": "0x210", "expect": "0x0"},
    {"op": "apb_read", "address": "0x211", "expect": "0x0", "expect_error": true},
    {"op": "apb_read", "address": "0x214", "expect": "0x0", "expect_error": true},
    {"op": "apb_read", "address": "0x201", "expect": "0x0", "expect_error": true},
    {"op": "apb_read", "address": "0xffc", "expect": "0x0", "expect_error": true},
    {"op": "apb_write", "address": "0x0a0", "value": "0x00001234"},
    {"op": "apb_read", "address": "0x0a0", "expect": "0x00001234"},
    {"op": "beat", "beat": 2},
    {"op": "apb_read", "address": "0x204", "expect": "0x1"},
    {"op": "apb_read", "address": "0x210", "expect": "0x0"},

    {"op": "apb_write", "address": "0x020", "value": "0x00000000"},
    {"op": "apb_write", "address": "0x024", "value": "0x1f021718"},
    {"op": "apb_read", "address": "0x024", "expect": "0x1f021718"},
    {"op": "beat", "beat": 0, "profile": 1, "enable": "0x0fff",
     "lanes": ["0xc0000000", "0xc0000001", "0xc0000002", "0xc0000003", "0xc0000004", "0xc0000005", "0xc0000006", "0xc0000007",
               "0xc0000008", "0xc0000009", "0xc000000a", "0xc000000b"]},
    {"op": "beat", "beat": 1, "enable": "0x0fff",
     "lanes": ["0xc000000c", "0xc000000d", "0xc000000e", "0xc000000f", "0xc0000010", "0xc0000011", "0xc0000012", "0xc0000013",
               "0xc0000014", "0xc0000015", "0xc0000016", "0xc0000017"]},
    {"op": "beat", "beat": 2, "head_bytes": 0},
    {"op": "key",
     "expect": ["0x0", "0xc0000017", "0xc0000002", "0x0", "0x0", "0x0", "0x0", "0x0",
                "0xc0000008", "0xc0000009", "0xc000000a", "0xc000000b", "0xc000000c", "0xc000000d", "0xc000000e", "0xc000000f"]},
    {"op": "apb_read", "address": "0x210", "expect": "0x1"},
    {"op": "write_back", "key": 0, "entries": []},
    {"op": "deparse", "expect": [{"first": true, "last": true, "bytes": 0, "data": ""}]},

    {"op": "apb_write", "address": "0x040", "value": "0x00000000"},
    {"op": "beat", "beat": 0, "profile": 2, "enable": "0x0fff"},
    {"op": "beat", "beat": 1, "enable": "0x0fff"},
    {"op": "beat", "beat": 2, "head_bytes": 0},
    {"op": "key"},
    {"op": "apb_read", "address": "0x210", "expect": "0x1"},
    {"op": "write_back", "key": 1, "entries": []},
    {"op": "deparse", "expect": [{"first": true, "last": true, "bytes": 0, "data": ""}]},

    {"op": "beat", "beat": 0, "profile": 1, "enable": "0x0fff"},
    {"op": "beat", "beat": 1, "enable": "0x0fff"},
    {"op": "beat", "beat": 2, "head_bytes": 0},
    {"op": "key"},
    {"op": "apb_read", "address": "0x210", "expect": "0x2"},
    {"op": "apb_write", "address": "0x210", "value": "0x0000ffff"},
    {"op": "apb_read", "address": "0x210", "expect": "0x0"},
    {"op": "apb_read", "address": "0x204", "expect": "0x1"},
    {"op": "write_back", "key": 2, "entries": []},
    {"op": "deparse", "expect": [{"first": true, "last": true, "bytes": 0, "data": ""}]},

    {"op": "beat", "beat": 0, "profile": 1, "enable": "0x0fff"},
    {"op": "beat", "beat": 1, "enable": "0x0fff"},
    {"op": "beat", "beat": 2, "head_bytes": 0},
    {"op": "key"},
    {"op": "apb_read", "address": "0x210", "expect": "0x1"},
    {"op": "write_back", "key": 3, "entries": []},
    {"op": "deparse", "expect": [{"first": true, "last": true, "bytes": 0, "data": ""}]},
    {"op": "reset"},
    {"op": "apb_read", "address": "0x0a0", "expect": "0x00ffffff"},
    {"op": "apb_read", "address": "0x024", "expect": "0x03020100"},
    {"op": "apb_read", "address": "0x028", "expect": "0x07060504"},
    {"op": "apb_read", "address": "0x204", "expect": "0x0"},
    {"op": "apb_read", "address": "0x210", "expect": "0x0"},
    {"op": "beat", "beat": 1},
    {"op": "apb_write", "address": "0x204", "value": "0xffffffff"},
    {"op": "apb_read", "address": "0x204", "expect": "0x0"}
  ],
  "expect_counters": {"ERR_START": 0, "ERR_ORDER": 0, "ERR_HEAD": 0, "ERR_WB": 0}
}
