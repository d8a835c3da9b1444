// Constraint matrices and intermediate symbols of RFC 6330, as JSON

use raptorq::{
    extended_source_block_symbols, generate_constraint_matrix, BinaryMatrix, DenseBinaryMatrix,
    IntermediateSymbolDecoder, SymbolSlab,
};
use std::fmt::Write as _;
use std::io::Read;
use std::process::exit;

const MAX_SOURCE_SYMBOLS: u32 = 56403;

struct Constraints {
    kprime: usize,
    s: usize,
    h: usize,
    w: usize,
    l: usize,
    rows: Vec<Vec<u8>>,
}

fn usage() -> ! {
    eprintln!("usage: raptorq-matrix table");
    eprintln!("       raptorq-matrix matrix KPRIME");
    eprintln!("       raptorq-matrix solve KPRIME FILE|-");
    exit(2);
}

fn kprime_table() -> Vec<u32> {
    let mut values = Vec::new();
    let mut k = 1;
    while k <= MAX_SOURCE_SYMBOLS {
        let kprime = extended_source_block_symbols(k);
        values.push(kprime);
        k = kprime + 1;
    }
    values
}

fn parse_kprime(text: &str) -> u32 {
    let kprime: u32 = text.parse().unwrap_or_else(|_| usage());
    if !kprime_table().contains(&kprime) {
        eprintln!("error: {} is not a K' of RFC 6330", kprime);
        exit(1);
    }
    kprime
}

fn constraints(kprime: u32) -> Constraints {
    let indices: Vec<u32> = (0..kprime).collect();
    let (matrix, hdpc) = generate_constraint_matrix::<DenseBinaryMatrix>(kprime, &indices);
    let l = matrix.width();
    let h = hdpc.height();
    let kp = kprime as usize;
    let s = l - kp - h;
    assert_eq!(matrix.height(), l);

    // HDPC rows stand in for the empty rows S..S+H of the binary part
    let mut rows = vec![vec![0u8; l]; l];
    for (i, row) in rows.iter_mut().enumerate() {
        for (j, entry) in row.iter_mut().enumerate() {
            *entry = if i >= s && i < s + h {
                hdpc.get(i - s, j).byte()
            } else {
                matrix.get(i, j).byte()
            };
        }
    }

    // The crate keeps W private. The LDPC rows hold I_S in columns W-S..W-1, and those
    // are the only columns of weight one in rows 0..S-1 that form a diagonal.
    let ldpc_weight = |j: usize| (0..s).filter(|&i| rows[i][j] != 0).count();
    let b = (0..=l - s)
        .find(|&b| (0..s).all(|i| rows[i][b + i] == 1 && ldpc_weight(b + i) == 1))
        .expect("no identity block in the LDPC rows");

    Constraints {
        kprime: kp,
        s,
        h,
        w: b + s,
        l,
        rows,
    }
}

fn header(out: &mut String, c: &Constraints) {
    write!(
        out,
        "\"kprime\": {}, \"s\": {}, \"h\": {}, \"w\": {}, \"p\": {}, \"l\": {}",
        c.kprime,
        c.s,
        c.h,
        c.w,
        c.l - c.w,
        c.l
    )
    .unwrap();
}

fn hex(bytes: &[u8]) -> String {
    bytes.iter().map(|b| format!("{:02x}", b)).collect()
}

fn unhex(text: &str) -> Vec<u8> {
    if text.len() % 2 != 0 {
        eprintln!("error: odd hex length in symbol {}", text);
        exit(1);
    }
    (0..text.len())
        .step_by(2)
        .map(|i| {
            u8::from_str_radix(&text[i..i + 2], 16).unwrap_or_else(|_| {
                eprintln!("error: bad hex in symbol {}", text);
                exit(1);
            })
        })
        .collect()
}

fn print_table() {
    let values: Vec<String> = kprime_table().iter().map(|k| k.to_string()).collect();
    println!("{{\"kprime\": [{}]}}", values.join(", "));
}

fn print_matrix(kprime: u32) {
    let c = constraints(kprime);
    let mut out = String::from("{");
    header(&mut out, &c);
    out.push_str(", \"a\": [");
    for (i, row) in c.rows.iter().enumerate() {
        if i > 0 {
            out.push_str(", ");
        }
        let entries: Vec<String> = row.iter().map(|v| v.to_string()).collect();
        write!(out, "[{}]", entries.join(", ")).unwrap();
    }
    out.push_str("]}");
    println!("{}", out);
}

fn read_symbols(path: &str) -> Vec<Vec<u8>> {
    let mut text = String::new();
    let result = if path == "-" {
        std::io::stdin().read_to_string(&mut text).map(|_| ())
    } else {
        std::fs::read_to_string(path).map(|t| text = t)
    };
    if let Err(error) = result {
        eprintln!("error: cannot read {}: {}", path, error);
        exit(1);
    }
    text.lines()
        .map(str::trim)
        .filter(|line| !line.is_empty())
        .map(unhex)
        .collect()
}

fn print_solution(kprime: u32, path: &str) {
    let source = read_symbols(path);
    let kp = kprime as usize;
    if source.is_empty() || source.len() > kp {
        eprintln!("error: need 1 to {} source symbols, got {}", kp, source.len());
        exit(1);
    }
    let size = source[0].len();
    if size == 0 || source.iter().any(|symbol| symbol.len() != size) {
        eprintln!("error: source symbols differ in length");
        exit(1);
    }

    // D holds S+H zero rows, the source symbols, then zero padding up to K'
    let indices: Vec<u32> = (0..kprime).collect();
    let (matrix, hdpc) = generate_constraint_matrix::<DenseBinaryMatrix>(kprime, &indices);
    let l = matrix.width();
    let first_source = l - kp;
    let mut symbols = SymbolSlab::with_zeros(l, size);
    for (i, symbol) in source.iter().enumerate() {
        symbols.get_mut(first_source + i).copy_from_slice(symbol);
    }

    let mut decoder = IntermediateSymbolDecoder::new(matrix, hdpc, symbols, kprime);
    let (solution, _) = decoder.execute();
    let solution = solution.unwrap_or_else(|| {
        eprintln!("error: the crate found no solution for K' {}", kprime);
        exit(1);
    });

    let mut out = String::from("{");
    let c = constraints(kprime);
    header(&mut out, &c);
    write!(
        out,
        ", \"source\": {}, \"mul_ops\": {}, \"add_ops\": {}, \"c\": [",
        source.len(),
        decoder.get_symbol_mul_ops(),
        decoder.get_symbol_add_ops()
    )
    .unwrap();
    for i in 0..l {
        if i > 0 {
            out.push_str(", ");
        }
        write!(out, "\"{}\"", hex(solution.get(i))).unwrap();
    }
    out.push_str("]}");
    println!("{}", out);
}

fn main() {
    let args: Vec<String> = std::env::args().skip(1).collect();
    match args.iter().map(String::as_str).collect::<Vec<_>>().as_slice() {
        ["table"] => print_table(),
        ["matrix", kprime] => print_matrix(parse_kprime(kprime)),
        ["solve", kprime, path] => print_solution(parse_kprime(kprime), path),
        _ => usage(),
    }
}
